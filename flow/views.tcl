source $::env(PROJECT_ROOT)/flow/view_corner.tcl
read_db $::env(ODB_FILE)

# A timing model is written from constraints without the port drivers, which it would count into every arc.
# The hand-off constraints keep them, and name outright the register that port budgets count from.
set ::clock_tree_built 1
set sdc_mode $::env(VIEW_MODE)
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

set output $::env(VIEW_FILE)
if {[file extension $output] eq ".lib"} {
  write_timing_model -library_name [file rootname [file tail $output]] $output
} else {
  write_sdc $output
}
