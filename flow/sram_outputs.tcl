# SRAM OUTPUTS ON ROUTED WIRES
# Sign-off's slow corner reads about 10% more wire capacitance than the repair's extraction (run outline-lean),
# so an SRAM output whose net is within that of the macro's 64 fF limit is not seen by the repair and fails at
# sign-off. Such a net gets a buffer at the macro's pin, which takes the long wire.

set output_limit 0.064
set output_share 0.85
set buffered {}
foreach macro [[ord::get_db_block] getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set capacitance [get_property [get_nets [$net getName]] capacitance]
    if {$capacitance < $output_share * $output_limit} continue
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name sram_output -net_name sram_output]
    lappend buffered [$net getName] [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]]
    puts [format "%s/%s: %.1f fF, buffered at the pin" [$macro getName] [[$iterm getMTerm] getName] \
      [expr {$capacitance * 1000}]]
  }
}
puts "SRAM outputs buffered: [expr {[llength $buffered] / 2}]"
set ::sram_output_touched $buffered
