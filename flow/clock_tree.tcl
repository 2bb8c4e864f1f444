set block [ord::get_db_block]
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl

# TIMING AFTER THE TREE
# Port budgets count from the mean arrival at the port registers, which exists only once the tree is built.

set ::clock_tree_built 1
source $::env(BLOCK_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/sram_clock.tcl

# REPAIR

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# CLOCK NET RULES
# Trunk nets are routed at twice the minimum width and spacing; the nets at the sinks keep the default.

create_ndr -name clock_double -width {Metal1:Metal5 *2} -spacing {Metal1:Metal5 *2}
set trunk [clock_trunk_nets $block]
foreach net $trunk {
  assign_ndr -ndr clock_double -net [$net getName]
}
puts "Clock rule on [llength $trunk] trunk nets"

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
