# SRAM CLOCK ADVANCE AFTER THE DATA REPAIR
# The ECO sets each SRAM's clock advance before its data repair, and the repair still moves single advances
# a little: release 1.1's defect FIFO SRAM went from 0.208 ns, read before the repair, to 0.195 ns on the
# final layout, against the range of 0.2 to 0.35 ns at the slow corner. This last stage reads the advances
# again on sign-off's extraction and mends each one outside the range by one step: the clock gate takes its
# clock from ahead of its driver where the advance is too small, or gets one trim buffer where it is too
# large, and only where the step's measured or expected size brings the advance inside the range with the
# skew still in its budget. Every decision is made on the parasitics read before the first edit, since an
# edit cuts the parasitics of the nets that it touches. Only the nets that change are routed again.

source $::env(PROJECT_ROOT)/flow/corners.tcl
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/via_resistance.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/fastroute.tcl
source $::env(PROJECT_ROOT)/flow/clock_arrivals.tcl
source $::env(PROJECT_ROOT)/flow/clock_parasitics.tcl

# The range of the specification's clocking plan, and a guard that the routing of an edit may use
set range_low 0.2
set range_high 0.35
set guard 0.005
# The skew target is 0.6 ns; the edits may use it up to this budget
set skew_budget 0.58
# A trim buffer right at a clock gate adds about 0.1 ns on routed wires (ECO stage, release 1.1)
set trim_delay 0.1

set block [ord::get_db_block]
remove_fillers
read_signoff_parasitics advance_before
set reference [register_mean]
set latest 0.0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
puts [format "Register tree of clk before: mean late arrival %.3f ns, latest %.3f ns" $reference $latest]

# TREE DETOURS AFTER THE DATA REPAIR
# The data repair routes again round the cells that it adds, and a tree net can come out of it round an SRAM
# row: in the build of 16000b8 clknet_9_280__f_clk grew from 747 to 1,630 um there, and its far leaf's seven
# registers came at 3.06 ns, which also left no skew for the advances below. The ECO's detour step is made
# once more on the repaired wires, with the ECO's dont_touch lifted while it moves loads, and the nets that
# it changes are routed again before the advances are read.
set kept_objects {}
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend kept_objects $object
  }
}
global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/clock_detours_routed.tcl
foreach object $kept_objects { $object setDoNotTouch 1 }
if {[llength $::clock_detour_nets]} {
  foreach name $::clock_detour_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
  read_signoff_parasitics advance_detours
  set reference [register_mean]
  set latest 0.0
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  puts [format "Register tree of clk after the detours: mean late arrival %.3f ns, latest %.3f ns" $reference $latest]
} else {
  global_route -end_incremental
}

# DECISIONS
# Each entry: macro, gate, kind (ahead or trim), expected advance

set decisions {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set clock_pin [$macro getName]/A_CLK
  set advance [expr {$reference - [late_arrival $clock_pin]}]
  if {$advance >= $range_low + $guard && $advance <= $range_high - $guard} continue
  set driver [[[$macro findITerm A_CLK] getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    puts [format "%s: advance %.3f ns, no driver; left as it is" $clock_pin $advance]
    continue
  }
  set gate [$driver getInst]
  if {$advance < $range_low + $guard} {
    set ahead [[[[$gate findITerm CLK] getNet] getFirstOutput] getInst]
    if {[$ahead findITerm A] eq "NULL"} {
      puts [format "%s: advance %.3f ns, the gate's driver %s is no buffer; left as it is" \
        $clock_pin $advance [$ahead getName]]
      continue
    }
    set step [expr {[late_arrival [$gate getName]/CLK] - [late_arrival [$ahead getName]/A]}]
    set kind ahead
    set expected [expr {$advance + $step}]
    set what [format "clock taken from ahead of %s (%.3f ns)" [$ahead getName] $step]
  } else {
    set step $trim_delay
    set kind trim
    set expected [expr {$advance - $step}]
    set what [format "one trim buffer (about %.3f ns)" $step]
  }
  set earliest [expr {$reference - $expected}]
  if {$expected < $range_low + $guard || $expected > $range_high - $guard || $latest - $earliest > $skew_budget} {
    puts [format "%s: advance %.3f ns; %s would give %.3f ns and skew %.3f ns; left as it is" \
      $clock_pin $advance $what $expected [expr {$latest - $earliest}]]
    continue
  }
  puts [format "%s: advance %.3f ns; %s, expected %.3f ns" $clock_pin $advance $what $expected]
  lappend decisions [list $macro $gate $kind]
}
puts "SRAM advance edits: [llength $decisions]"

# EDITS

set ::sram_clock_touched {}
if {[llength $decisions]} {
  global_route -start_incremental
  set dbu [$block getDbUnitsPerMicron]
  foreach decision $decisions {
    lassign $decision macro gate kind
    set gate_clock [$gate findITerm CLK]
    set net [$gate_clock getNet]
    # The ECO keeps the clock network from its data repair by dont_touch; the edit lifts it for the gate,
    # its clock net and the buffer ahead, and puts it back on what remains
    set driver [[$net getFirstOutput] getInst]
    set kept [list $gate $net $driver [[$driver findITerm A] getNet]]
    foreach object $kept { $object setDoNotTouch 0 }
    if {$kind eq "ahead"} {
      set input [$driver findITerm A]
      $gate_clock disconnect
      $gate_clock connect [$input getNet]
      lappend ::sram_clock_touched [$net getName] [[$input getNet] getName]
    } else {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list [$gate getName]/CLK] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_clock_trim -net_name sram_clock_trim
      set trim_net [$gate_clock getNet]
      assign_ndr -ndr clock_double -net [$trim_net getName]
      lappend ::sram_clock_touched [$net getName] [$trim_net getName]
    }
  }
  # A trim that feeds nothing now is taken out, and its input net joins the touched ones
  source $::env(PROJECT_ROOT)/flow/sram_trim_cleanup.tcl
  foreach name $::sram_clock_touched {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
  }
  foreach inst [$block getInsts] {
    if {[string match sram_clock_trim* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
  foreach decision $decisions { [lindex $decision 1] setDoNotTouch 1 }
  detailed_placement
  foreach name $::sram_clock_touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
} else {
  puts "Nothing to route"
}

source $::env(PROJECT_ROOT)/flow/setup_touchup.tcl

# ANTENNAS
# The ECO's routes see no antenna repair, and sign-off's check counts more of a net's Metal2 than the
# router's own: a net into an SRAM address pin read 216 there against 167 here (release 1.7 build, limit
# 200). Nets are therefore repaired down to 70% of the limits as the router reads them.
global_route -start_incremental
set antenna_cells [repair_antennas sg13g2_antennanp -ratio_margin 30]
puts "Antenna repair: [llength $antenna_cells] cells"
detailed_placement
global_route -end_incremental
detailed_route -droute_end_iter 64
puts "Antenna violations after repair: [check_antennas]"

# RESULT

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement
read_signoff_parasitics advance_after
source $::env(PROJECT_ROOT)/flow/sram_clock_report.tcl
write_db $::env(OUT_ODB)
