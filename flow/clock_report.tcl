source $::env(PROJECT_ROOT)/flow/corners.tcl

read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  estimate_parasitics -placement
}

# LATENCY WITH DERATES
# The early and late derates alone open about 0.2 ns between the earliest and latest sink.

foreach corner {slow fast} {
  puts "CORNER $corner, derated"
  report_clock_latency -corner $corner -digits 3
}

# LATENCY AND SKEW OF THE TREE

set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach corner {slow fast} {
  puts "CORNER $corner, tree alone"
  report_clock_latency -corner $corner -digits 3
}
