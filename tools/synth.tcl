# Words: top, netlist out, SDC, file list (one source a line), thread count, folder for the inner stages.
lassign $argv top netlist sdc file_list threads stages

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count $threads

# LIBRARIES
# The cells come first, since the first file sets the time unit.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach size {512x64 256x64 512x32 256x32} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
}

read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 256x64 512x32 256x32} {
  read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}

# Only the plain reset flop is left, so that every register swaps to one scan cell later.
set_dont_use {sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold}

# RULES
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# DESIGN
set sources {}
set channel [open $file_list]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $channel

read_rtl -top $top {*}$sources
link_design $top
read_sdc -read_dir /opt/signoff $sdc

# The wrappers' clock gates stay as placed, also those held open.
set_dont_touch [get_cells -hierarchical *u_clock_gate.u_cell]

# The inner stages guide the equivalence check of every later netlist
synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
