set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_db $::env(ODB_FILE)
source $::env(PROJECT_ROOT)/flow/via_resistance.tcl

# The rules are the kit's, with capacitance scaled to the corner as sign-off reads it
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_SPEF)
