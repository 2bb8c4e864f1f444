set block [ord::get_db_block]
# The read paths bind setup after routing, so the schedule aims at the upper part of the range. Routing moves
# single advances by up to 0.13 ns, which the ECO corrects on routed wires (flow/sram_clock_routed.tcl).
set early_min 0.27
set early_max 0.33
set fanout_limit 8

source $::env(PROJECT_ROOT)/flow/clock_arrivals.tcl

# MACRO GATES
# The macros are judged against the mean late arrival of the core clock at its registers, at the slow corner.
# Each wrapper's clock gate drives only its macro's clock pins. The gate is moved up the tree, one buffer
# level at a time, until its macro is clocked early enough, and a level whose net already has eight loads is
# passed over. Where one level goes too far, small buffers ahead of the gate take some of it back.
# A move loads the nets above other gates too, so later passes mend those.

set gates {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set gate [[[$macro findITerm A_CLK] getNet] getFirstOutput]
  if {$gate eq "NULL" || [[[$gate getInst] getMaster] getName] ne "sg13g2_slgcp_1"} {
    puts "WARNING: [$macro getName]/A_CLK is not driven by its wrapper's clock gate"
    continue
  }
  lappend gates [list [$macro getName]/A_CLK [$gate getInst]]
}

set reference [register_mean]
puts [format "Register tree of clk: mean late arrival %.3f ns" $reference]
set trims 0

foreach pass {1 2 3} {
  foreach item $gates {
    lassign $item clock_pin gate
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]

    while {$reference - [late_arrival $clock_pin] < $early_min} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
      set net [[[$driver getInst] findITerm A] getNet]
      if {[llength [$net getITerms]] > $fanout_limit} continue
      $gate_clock disconnect
      $gate_clock connect $net
      estimate_parasitics -placement
    }

    while {$reference - [late_arrival $clock_pin] > $early_max && $trims < 100} {
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [$gate getName]/CLK] \
        -buffer_name sram_clock_trim -net_name sram_clock_trim
      incr trims
      estimate_parasitics -placement
    }
  }
  set reference [register_mean]
}

foreach item $gates {
  set clock_pin [lindex $item 0]
  puts [format "%-58s %.3f ns, %.3f ns ahead of the registers" $clock_pin [late_arrival $clock_pin] \
    [expr {$reference - [late_arrival $clock_pin]}]]
}
puts [format "Register tree of clk after the schedule: mean late arrival %.3f ns, %d trim buffers" $reference $trims]
