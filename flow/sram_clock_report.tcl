set reference [register_mean]
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro getName]/A_CLK
  puts [format "%-58s advance %.3f ns" $clock_pin [expr {$reference - [late_arrival $clock_pin]}]]
}
