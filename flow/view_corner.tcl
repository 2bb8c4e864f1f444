set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(VIEW_CORNER)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# One corner a session, so that no view takes another corner's delays
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach size {512x64 256x64 512x32 256x32} {
  read_liberty $sram/RM_IHPSG13_1P_${size}_c2_bm_bist_$sram_corner($corner).lib
}
