set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach size {512x64 256x64 512x32 256x32} {
  read_liberty -corner slow $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_slow_1p08V_125C.lib
  read_liberty -corner fast $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_fast_1p32V_m55C.lib
}
