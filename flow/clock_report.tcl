set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size {512x64 256x64 512x32 256x32} {
  read_liberty -corner slow $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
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
