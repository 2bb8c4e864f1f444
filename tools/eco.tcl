# LIBRARIES AND DATABASE

source $::env(PROJECT_ROOT)/flow/corners.tcl
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source $::env(PROJECT_ROOT)/flow/via_resistance.tcl
set_dont_use $::env(ECO_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PROJECT_ROOT)/flow/fastroute.tcl

# STARTING POINT

# Rules scaled to sign-off's capacitance (flow/eco.mk)
set rules $::env(ECO_RULES)
extract_parasitics -for_timing -ext_model_file $rules
foreach corner {slow fast} {
  puts [format "before: %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_PREFIX)_before.rpt

# CLOCK PARASITICS
# Fillers come out first so that new and resized cells find room, and go back once the routes are final.

remove_fillers
source $::env(PROJECT_ROOT)/flow/clock_nets.tcl
source $::env(PROJECT_ROOT)/flow/clock_parasitics.tcl
read_signoff_parasitics routed

# TREE BALANCE

global_route -start_incremental
source $::env(PROJECT_ROOT)/flow/clock_detours_routed.tcl
source $::env(PROJECT_ROOT)/flow/clock_balance_routed.tcl
set balance_nets [lmap name $::clock_detour_nets { [ord::get_db_block] findNet $name }]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clock_balance* [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend balance_nets $net }
  }
}
set balance_nets [lsort -unique $balance_nets]
foreach net $balance_nets { assign_ndr -ndr clock_double -net [$net getName] }
if {[llength $balance_nets]} {
  detailed_placement
  foreach net $balance_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
  read_signoff_parasitics balanced
} else {
  global_route -end_incremental
}

# SRAM CLOCKS AND OUTPUTS
# A second round mends the advances that the first left outside the range once routed

for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  source $::env(PROJECT_ROOT)/flow/sram_clock_routed.tcl
  set touched $::sram_clock_touched
  if {$round == 1} {
    source $::env(PROJECT_ROOT)/flow/sram_outputs.tcl
    set touched [concat $touched $::sram_output_touched]
  }
  if {![llength $touched]} {
    global_route -end_incremental
    break
  }
  detailed_placement
  foreach name $touched {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64
  read_signoff_parasitics sram$round
  source $::env(PROJECT_ROOT)/flow/sram_clock_report.tcl
}

# CLOCK NETWORK
# Moving the clocks of late registers spends the skew budget and shifts the SRAMs' advance after their
# schedule, so the repair keeps off every clock net and tree cell and mends data paths only.

set clock_nets [clock_network_nets [ord::get_db_block]]
set clock_cells {}
foreach net $clock_nets {
  set_dont_touch [get_nets [$net getName]]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} { lappend clock_cells [[$driver getInst] getName] }
}
set_dont_touch [get_cells $clock_cells]
puts "Clock network kept: [llength $clock_nets] nets, [llength $clock_cells] cells"

# REPAIR ON EXTRACTED WIRES

set_max_transition $::env(ECO_MAX_SLEW) [current_design]
set_opt_config -area_per_period $::env(ECO_AREA_PER_PERIOD) -close_reachable 1
repair_routed_timing -rounds $::env(ECO_ROUNDS) -more_rounds -all_gains \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $rules] \
  -design_args [list -slew_margin 15 -cap_margin 25] -route_args [list -droute_end_iter 64]
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# RESULT

extract_parasitics -for_timing -ext_model_file $rules
foreach corner {slow fast} {
  puts [format "after: %s setup %.3f hold %.3f" $corner [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -max_slew -max_capacitance -violators > $::env(REPORT_PREFIX)_after.rpt
write_db $::env(OUT_ODB)
