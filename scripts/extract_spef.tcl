set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 256x64 512x32 256x32} {
  read_lef $sram/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)

# Unrouted nets get no parasitics, which the clock check then reports
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} { incr routed }
}
puts "routed nets: $routed"
if {$routed == 0} {
  puts "FAIL $::env(DEF_FILE) holds no routed net"
  exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF_FILE)
