VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN image_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3130000 2236000 ) ;
COMPONENTS 54 ;
    - u_image.u_alignment_buffer.u_line0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 30000 ) FS ;
    - u_image.u_alignment_buffer.u_line1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 341340 ) N ;
    - u_image.u_blur.u_line0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 552680 ) FS ;
    - u_image.u_blur.u_line1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 864020 ) N ;
    - u_image.u_blur.u_line2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 1075360 ) FS ;
    - u_image.u_blur.u_line3.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 1386700 ) N ;
    - u_image.u_blur.u_line4.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 30000 1598040 ) FS ;
    - u_image.u_defect_fifo.u_queue.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 2683360 1358960 ) N ;
    - u_rendering.u_accumulation_buffer.u_bank0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1587260 2087220 ) N ;
    - u_rendering.u_accumulation_buffer.u_bank1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1587260 1908440 ) N ;
    - u_rendering.u_accumulation_buffer.u_bank2.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1587260 1729660 ) N ;
    - u_rendering.u_accumulation_buffer.u_bank3.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 1587260 1550880 ) N ;
    - u_rendering.u_edge_stepper.u_table0.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 742780 1584540 ) N ;
    - u_rendering.u_edge_stepper.u_table1.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 742780 1405760 ) N ;
    - u_rendering.u_edge_store.u_side0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 742780 2014660 ) N ;
    - u_rendering.u_edge_store.u_side1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 742780 1763320 ) N ;
    - u_tracker.u_reference0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 626560 30000 ) FS ;
    - u_tracker.u_reference1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1471040 30000 ) FS ;
    - u_tracker.u_reference2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2315520 30000 ) FS ;
    - u_tracker.u_reference3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 626560 818660 ) N ;
    - u_tracker.u_scan0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1471040 818660 ) N ;
    - u_tracker.u_scan1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2315520 818660 ) N ;
    - chain0_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain0_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain1_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain1_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain2_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain2_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain3_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain3_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain4_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain4_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain5_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain5_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain6_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain6_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain7_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain7_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain8_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain8_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain9_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain9_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain10_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain10_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain11_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain11_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain12_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain12_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain13_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain13_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain14_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain14_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
    - chain15_first sg13g2_sdfrbpq_1 + PLACED ( 1000000 1000000 ) N ;
    - chain15_last sg13g2_sdfrbpq_1 + PLACED ( 1000000 1003780 ) FS ;
END COMPONENTS

PINS 177 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -549375 -10000 ) ( 549375 10000 )
        + FIXED ( 559375 2205660 ) N
      + PORT
        + LAYER TopMetal2 ( -596494 -10000 ) ( 596494 10000 )
        + FIXED ( 1775244 2205660 ) N
      + PORT
        + LAYER TopMetal2 ( -514166 -10000 ) ( 514166 10000 )
        + FIXED ( 524166 40340 ) N
      + PORT
        + LAYER TopMetal2 ( -516667 -10000 ) ( 516667 10000 )
        + FIXED ( 1565000 40340 ) N
      + PORT
        + LAYER TopMetal2 ( -514166 -10000 ) ( 514166 10000 )
        + FIXED ( 2605833 40340 ) N ;
    - VSS + NET VSS + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -579375 -10000 ) ( 579375 10000 )
        + FIXED ( 589375 2181660 ) N
      + PORT
        + LAYER TopMetal2 ( -596494 -10000 ) ( 596494 10000 )
        + FIXED ( 1775244 2181660 ) N
      + PORT
        + LAYER TopMetal2 ( -514166 -10000 ) ( 514166 10000 )
        + FIXED ( 524166 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -516667 -10000 ) ( 516667 10000 )
        + FIXED ( 1565000 16340 ) N
      + PORT
        + LAYER TopMetal2 ( -514166 -10000 ) ( 514166 10000 )
        + FIXED ( 2605833 16340 ) N ;
    - camera_data[0] + NET camera_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 483360 360 ) N ;
    - camera_data[10] + NET camera_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 460320 360 ) N ;
    - camera_data[11] + NET camera_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 479520 360 ) N ;
    - camera_data[12] + NET camera_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 481440 360 ) N ;
    - camera_data[13] + NET camera_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 585120 360 ) N ;
    - camera_data[14] + NET camera_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 462240 360 ) N ;
    - camera_data[15] + NET camera_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 516960 360 ) N ;
    - camera_data[16] + NET camera_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 459360 360 ) N ;
    - camera_data[17] + NET camera_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 494880 360 ) N ;
    - camera_data[18] + NET camera_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 683040 360 ) N ;
    - camera_data[19] + NET camera_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 512160 360 ) N ;
    - camera_data[1] + NET camera_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 648480 360 ) N ;
    - camera_data[20] + NET camera_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 564000 360 ) N ;
    - camera_data[21] + NET camera_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 497760 360 ) N ;
    - camera_data[22] + NET camera_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 529440 360 ) N ;
    - camera_data[23] + NET camera_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 502560 360 ) N ;
    - camera_data[24] + NET camera_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 684000 360 ) N ;
    - camera_data[25] + NET camera_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 679200 360 ) N ;
    - camera_data[26] + NET camera_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 687840 360 ) N ;
    - camera_data[27] + NET camera_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 473760 360 ) N ;
    - camera_data[28] + NET camera_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 682080 360 ) N ;
    - camera_data[29] + NET camera_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 469920 360 ) N ;
    - camera_data[2] + NET camera_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 681120 360 ) N ;
    - camera_data[30] + NET camera_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 680160 360 ) N ;
    - camera_data[31] + NET camera_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 463200 360 ) N ;
    - camera_data[3] + NET camera_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 458400 360 ) N ;
    - camera_data[4] + NET camera_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 685920 360 ) N ;
    - camera_data[5] + NET camera_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 551520 360 ) N ;
    - camera_data[6] + NET camera_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 686880 360 ) N ;
    - camera_data[7] + NET camera_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 530400 360 ) N ;
    - camera_data[8] + NET camera_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 684960 360 ) N ;
    - camera_data[9] + NET camera_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 544800 360 ) N ;
    - camera_ready + NET camera_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 586080 360 ) N ;
    - camera_valid + NET camera_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 579360 360 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1562400 2235640 ) N ;
    - defect_data[0] + NET defect_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1310820 ) N ;
    - defect_data[10] + NET defect_data[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1269660 ) N ;
    - defect_data[11] + NET defect_data[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1323420 ) N ;
    - defect_data[12] + NET defect_data[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1278060 ) N ;
    - defect_data[13] + NET defect_data[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1320060 ) N ;
    - defect_data[14] + NET defect_data[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1256220 ) N ;
    - defect_data[15] + NET defect_data[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1318380 ) N ;
    - defect_data[16] + NET defect_data[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1314180 ) N ;
    - defect_data[17] + NET defect_data[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1239420 ) N ;
    - defect_data[18] + NET defect_data[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1232700 ) N ;
    - defect_data[19] + NET defect_data[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1281420 ) N ;
    - defect_data[1] + NET defect_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1267980 ) N ;
    - defect_data[20] + NET defect_data[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1271340 ) N ;
    - defect_data[21] + NET defect_data[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1240260 ) N ;
    - defect_data[22] + NET defect_data[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1270500 ) N ;
    - defect_data[23] + NET defect_data[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1262940 ) N ;
    - defect_data[24] + NET defect_data[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1333500 ) N ;
    - defect_data[25] + NET defect_data[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1335180 ) N ;
    - defect_data[26] + NET defect_data[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1294020 ) N ;
    - defect_data[27] + NET defect_data[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1326780 ) N ;
    - defect_data[28] + NET defect_data[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1334340 ) N ;
    - defect_data[29] + NET defect_data[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1274700 ) N ;
    - defect_data[2] + NET defect_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1282260 ) N ;
    - defect_data[30] + NET defect_data[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1357860 ) N ;
    - defect_data[31] + NET defect_data[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1276380 ) N ;
    - defect_data[3] + NET defect_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1268820 ) N ;
    - defect_data[4] + NET defect_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1280580 ) N ;
    - defect_data[5] + NET defect_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1279740 ) N ;
    - defect_data[6] + NET defect_data[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1265460 ) N ;
    - defect_data[7] + NET defect_data[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1273020 ) N ;
    - defect_data[8] + NET defect_data[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1293180 ) N ;
    - defect_data[9] + NET defect_data[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1305780 ) N ;
    - defect_ready + NET defect_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1275540 ) N ;
    - defect_valid + NET defect_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 3129640 1272180 ) N ;
    - display_data[0] + NET display_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1813140 ) N ;
    - display_data[10] + NET display_data[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1998780 ) N ;
    - display_data[11] + NET display_data[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1820700 ) N ;
    - display_data[12] + NET display_data[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2018940 ) N ;
    - display_data[13] + NET display_data[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1831620 ) N ;
    - display_data[14] + NET display_data[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1838340 ) N ;
    - display_data[15] + NET display_data[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1965180 ) N ;
    - display_data[16] + NET display_data[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1850940 ) N ;
    - display_data[17] + NET display_data[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1871940 ) N ;
    - display_data[18] + NET display_data[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1809780 ) N ;
    - display_data[19] + NET display_data[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1822380 ) N ;
    - display_data[1] + NET display_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1808100 ) N ;
    - display_data[20] + NET display_data[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2008020 ) N ;
    - display_data[21] + NET display_data[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1864380 ) N ;
    - display_data[22] + NET display_data[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1867740 ) N ;
    - display_data[23] + NET display_data[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1823220 ) N ;
    - display_data[24] + NET display_data[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1832460 ) N ;
    - display_data[25] + NET display_data[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1812300 ) N ;
    - display_data[26] + NET display_data[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1821540 ) N ;
    - display_data[27] + NET display_data[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1829100 ) N ;
    - display_data[28] + NET display_data[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1857660 ) N ;
    - display_data[29] + NET display_data[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1853460 ) N ;
    - display_data[2] + NET display_data[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1810620 ) N ;
    - display_data[30] + NET display_data[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1849260 ) N ;
    - display_data[31] + NET display_data[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1858500 ) N ;
    - display_data[32] + NET display_data[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1842540 ) N ;
    - display_data[33] + NET display_data[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1865220 ) N ;
    - display_data[34] + NET display_data[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1844220 ) N ;
    - display_data[35] + NET display_data[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1829940 ) N ;
    - display_data[36] + NET display_data[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1800540 ) N ;
    - display_data[37] + NET display_data[37] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1845060 ) N ;
    - display_data[38] + NET display_data[38] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1859340 ) N ;
    - display_data[39] + NET display_data[39] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1999620 ) N ;
    - display_data[3] + NET display_data[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2020620 ) N ;
    - display_data[40] + NET display_data[40] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1987860 ) N ;
    - display_data[41] + NET display_data[41] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1974420 ) N ;
    - display_data[42] + NET display_data[42] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1991220 ) N ;
    - display_data[43] + NET display_data[43] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2006340 ) N ;
    - display_data[44] + NET display_data[44] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2008860 ) N ;
    - display_data[45] + NET display_data[45] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1997940 ) N ;
    - display_data[46] + NET display_data[46] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1990380 ) N ;
    - display_data[47] + NET display_data[47] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1969380 ) N ;
    - display_data[48] + NET display_data[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1964340 ) N ;
    - display_data[49] + NET display_data[49] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1973580 ) N ;
    - display_data[4] + NET display_data[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1876140 ) N ;
    - display_data[50] + NET display_data[50] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1982820 ) N ;
    - display_data[51] + NET display_data[51] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1996260 ) N ;
    - display_data[52] + NET display_data[52] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1981140 ) N ;
    - display_data[53] + NET display_data[53] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1975260 ) N ;
    - display_data[54] + NET display_data[54] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1976100 ) N ;
    - display_data[55] + NET display_data[55] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2009700 ) N ;
    - display_data[56] + NET display_data[56] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1988700 ) N ;
    - display_data[57] + NET display_data[57] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1967700 ) N ;
    - display_data[58] + NET display_data[58] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1980300 ) N ;
    - display_data[59] + NET display_data[59] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1958460 ) N ;
    - display_data[5] + NET display_data[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1818180 ) N ;
    - display_data[60] + NET display_data[60] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1960980 ) N ;
    - display_data[61] + NET display_data[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1960140 ) N ;
    - display_data[62] + NET display_data[62] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1963500 ) N ;
    - display_data[63] + NET display_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1985340 ) N ;
    - display_data[6] + NET display_data[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1840860 ) N ;
    - display_data[7] + NET display_data[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2001300 ) N ;
    - display_data[8] + NET display_data[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 2013060 ) N ;
    - display_data[9] + NET display_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1834980 ) N ;
    - display_ready + NET display_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1744260 ) N ;
    - display_valid + NET display_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 1925700 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 962400 2235640 ) N ;
    - ring_frame + NET ring_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 842400 2235640 ) N ;
    - ring_in + NET ring_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 867360 2235640 ) N ;
    - ring_out + NET ring_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 859680 2235640 ) N ;
    - ring_rst_n + NET ring_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1028640 2235640 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 919200 2235640 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1561440 2235640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 458400 2235640 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1179360 2235640 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1606560 2235640 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1446240 2235640 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2256480 2235640 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1524000 2235640 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 987360 2235640 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1193760 2235640 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2338080 2235640 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2340000 2235640 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2335200 2235640 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1320480 2235640 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 643680 2235640 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1693920 2235640 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2334240 2235640 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1026720 2235640 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1317600 2235640 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1574880 2235640 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1463520 2235640 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2255520 2235640 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1552800 2235640 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2056800 2235640 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1027680 2235640 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2339040 2235640 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2340960 2235640 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2336160 2235640 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1335840 2235640 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 637920 2235640 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1708320 2235640 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 2337120 2235640 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1045920 2235640 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1199520 2235640 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 943200 2235640 ) N ;
END PINS

BLOCKAGES 7 ;
    - LAYER Metal1 RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
    - LAYER Metal2 RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
    - LAYER Metal3 RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
    - LAYER Metal4 RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
    - LAYER Metal5 RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
    - LAYER TopMetal1 RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
    - PLACEMENT RECT ( 2381739 1487739 ) ( 3130000 2236000 ) ;
END BLOCKAGES

SPECIALNETS 2 ;
    - VDD ( * VDD ) 
      + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 10000 2205660 ) ( 1108750 2205660 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 1178750 2205660 ) ( 2371738 2205660 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 10000 40340 ) ( 1038332 40340 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 1048333 40340 ) ( 2081667 40340 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 2091667 40340 ) ( 3119999 40340 ) + USE POWER ;
    - VSS ( * VSS ) 
      + ROUTED TopMetal2 20000 + SHAPE STRIPE ( 10000 2181660 ) ( 1168750 2181660 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 1178750 2181660 ) ( 2371738 2181660 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 10000 16340 ) ( 1038332 16340 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 1048333 16340 ) ( 2081667 16340 )
      NEW TopMetal2 20000 + SHAPE STRIPE ( 2091667 16340 ) ( 3119999 16340 ) + USE GROUND ;
END SPECIALNETS

NETS 48 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_first SCD ) + USE SIGNAL ;
    - chain0_first_q ( chain0_first Q ) ( chain0_last SCD ) + USE SIGNAL ;
    - chain0_last_q ( chain0_last Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_first SCD ) + USE SIGNAL ;
    - chain1_first_q ( chain1_first Q ) ( chain1_last SCD ) + USE SIGNAL ;
    - chain1_last_q ( chain1_last Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_first SCD ) + USE SIGNAL ;
    - chain2_first_q ( chain2_first Q ) ( chain2_last SCD ) + USE SIGNAL ;
    - chain2_last_q ( chain2_last Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_first SCD ) + USE SIGNAL ;
    - chain3_first_q ( chain3_first Q ) ( chain3_last SCD ) + USE SIGNAL ;
    - chain3_last_q ( chain3_last Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_first SCD ) + USE SIGNAL ;
    - chain4_first_q ( chain4_first Q ) ( chain4_last SCD ) + USE SIGNAL ;
    - chain4_last_q ( chain4_last Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_first SCD ) + USE SIGNAL ;
    - chain5_first_q ( chain5_first Q ) ( chain5_last SCD ) + USE SIGNAL ;
    - chain5_last_q ( chain5_last Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_first SCD ) + USE SIGNAL ;
    - chain6_first_q ( chain6_first Q ) ( chain6_last SCD ) + USE SIGNAL ;
    - chain6_last_q ( chain6_last Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_first SCD ) + USE SIGNAL ;
    - chain7_first_q ( chain7_first Q ) ( chain7_last SCD ) + USE SIGNAL ;
    - chain7_last_q ( chain7_last Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( chain8_first SCD ) + USE SIGNAL ;
    - chain8_first_q ( chain8_first Q ) ( chain8_last SCD ) + USE SIGNAL ;
    - chain8_last_q ( chain8_last Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( chain9_first SCD ) + USE SIGNAL ;
    - chain9_first_q ( chain9_first Q ) ( chain9_last SCD ) + USE SIGNAL ;
    - chain9_last_q ( chain9_last Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( chain10_first SCD ) + USE SIGNAL ;
    - chain10_first_q ( chain10_first Q ) ( chain10_last SCD ) + USE SIGNAL ;
    - chain10_last_q ( chain10_last Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( chain11_first SCD ) + USE SIGNAL ;
    - chain11_first_q ( chain11_first Q ) ( chain11_last SCD ) + USE SIGNAL ;
    - chain11_last_q ( chain11_last Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( chain12_first SCD ) + USE SIGNAL ;
    - chain12_first_q ( chain12_first Q ) ( chain12_last SCD ) + USE SIGNAL ;
    - chain12_last_q ( chain12_last Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( chain13_first SCD ) + USE SIGNAL ;
    - chain13_first_q ( chain13_first Q ) ( chain13_last SCD ) + USE SIGNAL ;
    - chain13_last_q ( chain13_last Q ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( chain14_first SCD ) + USE SIGNAL ;
    - chain14_first_q ( chain14_first Q ) ( chain14_last SCD ) + USE SIGNAL ;
    - chain14_last_q ( chain14_last Q ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( chain15_first SCD ) + USE SIGNAL ;
    - chain15_first_q ( chain15_first Q ) ( chain15_last SCD ) + USE SIGNAL ;
    - chain15_last_q ( chain15_last Q ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS

END DESIGN
