set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach size {512x64 256x64 512x32 256x32} {
  read_lef $sram/RM_IHPSG13_1P_${size}_c2_bm_bist.lef
}
read_def $::env(DEF_FILE)
write_verilog $::env(NETLIST_FILE)
