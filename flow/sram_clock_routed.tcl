# SRAM CLOCK ADVANCE ON ROUTED WIRES
# The schedule after the tree works on estimated wires, and routing moves single advances by up to 0.13 ns.
# Here each macro whose advance left the range, read on extracted wires at the slow corner, is corrected by
# removing or adding trim buffers ahead of its clock gate, or by moving the gate one tree level up. Only the
# nets that change are routed again.

set block [ord::get_db_block]
# The upper end stays well inside the range, because the skew limit counts from the earliest SRAM clock
set advance_low 0.215
set advance_high 0.29
set advance_aim 0.25

source $::env(PROJECT_ROOT)/flow/clock_arrivals.tcl

set reference [register_mean]
puts [format "Register tree of clk on routed wires: mean late arrival %.3f ns" $reference]

# A trim buffer at the gate's clock pin adds about 0.1 ns on routed wires (run outline-lean)
set trim_delay 0.1
set edits {}
set touched {}
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : ""} }] {}]

# Trims stand right at the gate, so that the tree buffer ahead drives the long wire and each trim adds
# little more than its own delay
proc add_trims {gate count} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$gate getLocation] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [$gate getName]/CLK] -location $location \
      -buffer_name sram_clock_trim -net_name sram_clock_trim
  }
  set net [[$gate findITerm CLK] getNet]
  assign_ndr -ndr clock_double -net [$net getName]
  return $net
}

foreach macro $macros {
  set clock_pin [$macro getName]/A_CLK
  set gate [[[$macro findITerm A_CLK] getNet] getFirstOutput]
  if {$gate eq "NULL"} continue
  set gate [$gate getInst]
  set gate_clock [$gate findITerm CLK]
  set advance [expr {$reference - [late_arrival $clock_pin]}]
  if {$advance >= $advance_low && $advance <= $advance_high} continue

  set net [$gate_clock getNet]
  set expected $advance
  set moved ""
  if {$advance < $advance_low} {
    # Too late: take the gate's clock from ahead of its driver, a trim buffer or a tree buffer
    set driver [[$net getFirstOutput] getInst]
    set driver_name [$driver getName]
    set driver_input [[$driver findITerm A] getNet]
    set step [expr {[late_arrival [$gate getName]/CLK] - [late_arrival $driver_name/A]}]
    if {[string match sram_clock_trim* $driver_name] && $advance + $step > $advance_high} {
      # A trim put back at the gate cost as much as the one taken out (run outline-lean), so the trim is
      # made stronger instead, which shortens its drive of the wire to the gate
      set master [[$driver getMaster] getName]
      set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8}
      if {![dict exists $sizes $master]} {
        puts [format "%s: advance %.3f ns, taking out %s gains %.3f ns, too much; left as it is" \
          $clock_pin $advance $driver_name $step]
        continue
      }
      set stronger [dict get $sizes $master]
      $driver swapMaster [[ord::get_db] findMaster $stronger]
      lappend touched $net $driver_input
      lappend edits [format "%s: advance %.3f ns, %s made %s (taking it out gains %.3f ns)" \
        $clock_pin $advance $driver_name $stronger $step]
      continue
    }
    lappend touched $net $driver_input
    $gate_clock disconnect
    $gate_clock connect $driver_input
    if {[string match sram_clock_trim* $driver_name] && [llength [$net getITerms]] == 1} {
      [$driver findITerm A] disconnect
      odb::dbInst_destroy $driver
      set touched [lsearch -all -inline -not -exact $touched $net]
      odb::dbNet_destroy $net
    }
    set expected [expr {$advance + $step}]
    set moved [format ", gate moved ahead of %s (%.3f ns)" $driver_name $step]
  }
  set trims 0
  if {$expected > $advance_high} {
    # Too early: trim buffers ahead of the gate
    set trims [expr {max(1, int(round(($expected - $advance_aim) / $trim_delay)))}]
    lappend touched [$gate_clock getNet]
    lappend touched [add_trims $gate $trims]
  }
  lappend edits [format "%s: advance %.3f ns%s, %d trim buffers added" $clock_pin $advance $moved $trims]
}

foreach edit $edits { puts $edit }
puts "SRAM clock edits on routed wires: [llength $edits]"
set ::sram_clock_touched [lsort -unique [lmap net $touched { $net getName }]]

source $::env(PROJECT_ROOT)/flow/sram_trim_cleanup.tcl
