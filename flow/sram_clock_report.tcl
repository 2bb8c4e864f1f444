set reference [register_mean]
set latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set earliest_macro $latest
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro getName]/A_CLK
  set arrival [late_arrival $clock_pin]
  set earliest_macro [expr {min($earliest_macro, $arrival)}]
  puts [format "%-58s advance %.3f ns" $clock_pin [expr {$reference - $arrival}]]
}
puts [format "Tree of clk: mean %.3f ns, latest %.3f ns, earliest SRAM %.3f ns, skew %.3f ns" \
  $reference $latest $earliest_macro [expr {$latest - $earliest_macro}]]
