set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# One corner a session, so that no view takes another corner's delays
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach size {512x64 256x64 512x32 256x32} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner($corner).lib
}
read_db $::env(ODB_FILE)

set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/views.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The platform has one set of extraction rules, so the corners differ by their libraries alone.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/image_verifier_$corner.spef
read_spef $views/image_verifier_$corner.spef

write_timing_model -library_name image_verifier_$corner $views/image_verifier_$corner.lib

if {$corner eq "typ"} {
  write_abstract_lef -bloat_occupied_layers $views/image_verifier.lef
}
