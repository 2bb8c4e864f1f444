source $::env(PROJECT_ROOT)/flow/corners.tcl

set summary [open $::env(SUMMARY_FILE) w]

proc figure {name value} {
  upvar summary summary
  puts $summary "$name $value"
  puts "$name $value"
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# CONSTRAINTS
# Warnings of the SDC that name nothing are counted from the log by the caller.

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $::env(SETUP_FILE)

# MACROS
# Inside the die, R0 or MX, and clear of each other.

set die [$block getDieArea]
set macros {}
set illegal 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX} || ![$inst isFixed]
      || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts "Illegal macro [$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Macros [$inst getName] and [$other getName] overlap"
      incr illegal
    }
  }
  lappend macros $inst
}
figure illegal_macros $illegal

# SUPPLIES
# Every supply pin of every cell and macro is on VDD or VSS.

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ni {VDD VSS}} {
      incr unconnected
      if {$unconnected <= 20} { puts "Unconnected supply [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
}
figure unconnected_supply_pins $unconnected

# ROUTING
# A signal net with more than one pin must have wires; the router's own violations are counted by the caller.

set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} { puts "Unrouted net [$net getName]" }
  }
}
figure unrouted_nets $unrouted
figure antenna_violations [check_antennas]

# SLACK
# Extracted wires at both corners.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)
foreach corner {slow fast} {
  figure setup_slack_$corner [format %.3f [worst_slack -max -corner $corner]]
  figure hold_slack_$corner [format %.3f [worst_slack -min -corner $corner]]
}
close $summary
