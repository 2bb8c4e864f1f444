VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN image_verifier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 15120 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 18900 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 22680 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 26460 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 30240 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 34020 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 37800 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 41580 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 45360 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 49140 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 52920 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 56700 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 60480 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 64260 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 68040 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 71820 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 75600 FS DO 166 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 79380 N DO 166 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 83160 FS DO 166 BY 1 STEP 480 0 ;
COMPONENTS 166 ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 26880 11340 ) N ;
    - flop2 sg13g2_sdfrbpq_1 + PLACED ( 43680 11340 ) N ;
    - flop3 sg13g2_sdfrbpq_1 + PLACED ( 60480 11340 ) N ;
    - flop4 sg13g2_sdfrbpq_1 + PLACED ( 10080 15120 ) FS ;
    - flop5 sg13g2_sdfrbpq_1 + PLACED ( 26880 15120 ) FS ;
    - flop6 sg13g2_sdfrbpq_1 + PLACED ( 43680 15120 ) FS ;
    - flop7 sg13g2_sdfrbpq_1 + PLACED ( 60480 15120 ) FS ;
    - flop8 sg13g2_sdfrbpq_1 + PLACED ( 10080 18900 ) N ;
    - flop9 sg13g2_sdfrbpq_1 + PLACED ( 26880 18900 ) N ;
    - flop10 sg13g2_sdfrbpq_1 + PLACED ( 43680 18900 ) N ;
    - flop11 sg13g2_sdfrbpq_1 + PLACED ( 60480 18900 ) N ;
    - flop12 sg13g2_sdfrbpq_1 + PLACED ( 10080 22680 ) FS ;
    - flop13 sg13g2_sdfrbpq_1 + PLACED ( 26880 22680 ) FS ;
    - flop14 sg13g2_sdfrbpq_1 + PLACED ( 43680 22680 ) FS ;
    - flop15 sg13g2_sdfrbpq_1 + PLACED ( 60480 22680 ) FS ;
    - flop16 sg13g2_sdfrbpq_1 + PLACED ( 10080 26460 ) N ;
    - flop17 sg13g2_sdfrbpq_1 + PLACED ( 26880 26460 ) N ;
    - flop18 sg13g2_sdfrbpq_1 + PLACED ( 43680 26460 ) N ;
    - flop19 sg13g2_sdfrbpq_1 + PLACED ( 60480 26460 ) N ;
    - flop20 sg13g2_sdfrbpq_1 + PLACED ( 10080 30240 ) FS ;
    - flop21 sg13g2_sdfrbpq_1 + PLACED ( 26880 30240 ) FS ;
    - flop22 sg13g2_sdfrbpq_1 + PLACED ( 43680 30240 ) FS ;
    - flop23 sg13g2_sdfrbpq_1 + PLACED ( 60480 30240 ) FS ;
    - flop24 sg13g2_sdfrbpq_1 + PLACED ( 10080 34020 ) N ;
    - flop25 sg13g2_sdfrbpq_1 + PLACED ( 26880 34020 ) N ;
    - flop26 sg13g2_sdfrbpq_1 + PLACED ( 43680 34020 ) N ;
    - flop27 sg13g2_sdfrbpq_1 + PLACED ( 60480 34020 ) N ;
    - flop28 sg13g2_sdfrbpq_1 + PLACED ( 10080 37800 ) FS ;
    - flop29 sg13g2_sdfrbpq_1 + PLACED ( 26880 37800 ) FS ;
    - flop30 sg13g2_sdfrbpq_1 + PLACED ( 43680 37800 ) FS ;
    - flop31 sg13g2_sdfrbpq_1 + PLACED ( 60480 37800 ) FS ;
    - flop32 sg13g2_sdfrbpq_1 + PLACED ( 10080 41580 ) N ;
    - flop33 sg13g2_sdfrbpq_1 + PLACED ( 26880 41580 ) N ;
    - flop34 sg13g2_sdfrbpq_1 + PLACED ( 43680 41580 ) N ;
    - flop35 sg13g2_sdfrbpq_1 + PLACED ( 60480 41580 ) N ;
    - flop36 sg13g2_sdfrbpq_1 + PLACED ( 10080 45360 ) FS ;
    - flop37 sg13g2_sdfrbpq_1 + PLACED ( 26880 45360 ) FS ;
    - flop38 sg13g2_sdfrbpq_1 + PLACED ( 43680 45360 ) FS ;
    - flop39 sg13g2_sdfrbpq_1 + PLACED ( 60480 45360 ) FS ;
    - flop40 sg13g2_sdfrbpq_1 + PLACED ( 10080 49140 ) N ;
    - flop41 sg13g2_sdfrbpq_1 + PLACED ( 26880 49140 ) N ;
    - flop42 sg13g2_sdfrbpq_1 + PLACED ( 43680 49140 ) N ;
    - flop43 sg13g2_sdfrbpq_1 + PLACED ( 60480 49140 ) N ;
    - flop44 sg13g2_sdfrbpq_1 + PLACED ( 10080 52920 ) FS ;
    - flop45 sg13g2_sdfrbpq_1 + PLACED ( 26880 52920 ) FS ;
    - flop46 sg13g2_sdfrbpq_1 + PLACED ( 43680 52920 ) FS ;
    - flop47 sg13g2_sdfrbpq_1 + PLACED ( 60480 52920 ) FS ;
    - flop48 sg13g2_sdfrbpq_1 + PLACED ( 10080 56700 ) N ;
    - flop49 sg13g2_sdfrbpq_1 + PLACED ( 26880 56700 ) N ;
    - flop50 sg13g2_sdfrbpq_1 + PLACED ( 43680 56700 ) N ;
    - flop51 sg13g2_sdfrbpq_1 + PLACED ( 60480 56700 ) N ;
    - flop52 sg13g2_sdfrbpq_1 + PLACED ( 10080 60480 ) FS ;
    - flop53 sg13g2_sdfrbpq_1 + PLACED ( 26880 60480 ) FS ;
    - flop54 sg13g2_sdfrbpq_1 + PLACED ( 43680 60480 ) FS ;
    - flop55 sg13g2_sdfrbpq_1 + PLACED ( 60480 60480 ) FS ;
    - flop56 sg13g2_sdfrbpq_1 + PLACED ( 10080 64260 ) N ;
    - flop57 sg13g2_sdfrbpq_1 + PLACED ( 26880 64260 ) N ;
    - flop58 sg13g2_sdfrbpq_1 + PLACED ( 43680 64260 ) N ;
    - flop59 sg13g2_sdfrbpq_1 + PLACED ( 60480 64260 ) N ;
    - flop60 sg13g2_sdfrbpq_1 + PLACED ( 10080 68040 ) FS ;
    - flop61 sg13g2_sdfrbpq_1 + PLACED ( 26880 68040 ) FS ;
    - flop62 sg13g2_sdfrbpq_1 + PLACED ( 43680 68040 ) FS ;
    - flop63 sg13g2_sdfrbpq_1 + PLACED ( 60480 68040 ) FS ;
    - flop64 sg13g2_sdfrbpq_1 + PLACED ( 10080 71820 ) N ;
    - flop65 sg13g2_sdfrbpq_1 + PLACED ( 26880 71820 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 77280 11340 ) N ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 77280 11340 ) N ;
    - FILLER_2 sg13g2_fill_8 + PLACED ( 77280 11340 ) N ;
    - FILLER_3 sg13g2_fill_8 + PLACED ( 77280 11340 ) N ;
    - FILLER_4 sg13g2_fill_8 + PLACED ( 77280 11340 ) N ;
    - FILLER_5 sg13g2_fill_8 + PLACED ( 77280 15120 ) N ;
    - FILLER_6 sg13g2_fill_8 + PLACED ( 77280 15120 ) N ;
    - FILLER_7 sg13g2_fill_8 + PLACED ( 77280 15120 ) N ;
    - FILLER_8 sg13g2_fill_8 + PLACED ( 77280 15120 ) N ;
    - FILLER_9 sg13g2_fill_8 + PLACED ( 77280 15120 ) N ;
    - FILLER_10 sg13g2_fill_8 + PLACED ( 77280 18900 ) N ;
    - FILLER_11 sg13g2_fill_8 + PLACED ( 77280 18900 ) N ;
    - FILLER_12 sg13g2_fill_8 + PLACED ( 77280 18900 ) N ;
    - FILLER_13 sg13g2_fill_8 + PLACED ( 77280 18900 ) N ;
    - FILLER_14 sg13g2_fill_8 + PLACED ( 77280 18900 ) N ;
    - FILLER_15 sg13g2_fill_8 + PLACED ( 77280 22680 ) N ;
    - FILLER_16 sg13g2_fill_8 + PLACED ( 77280 22680 ) N ;
    - FILLER_17 sg13g2_fill_8 + PLACED ( 77280 22680 ) N ;
    - FILLER_18 sg13g2_fill_8 + PLACED ( 77280 22680 ) N ;
    - FILLER_19 sg13g2_fill_8 + PLACED ( 77280 22680 ) N ;
    - FILLER_20 sg13g2_fill_8 + PLACED ( 77280 26460 ) N ;
    - FILLER_21 sg13g2_fill_8 + PLACED ( 77280 26460 ) N ;
    - FILLER_22 sg13g2_fill_8 + PLACED ( 77280 26460 ) N ;
    - FILLER_23 sg13g2_fill_8 + PLACED ( 77280 26460 ) N ;
    - FILLER_24 sg13g2_fill_8 + PLACED ( 77280 26460 ) N ;
    - FILLER_25 sg13g2_fill_8 + PLACED ( 77280 30240 ) N ;
    - FILLER_26 sg13g2_fill_8 + PLACED ( 77280 30240 ) N ;
    - FILLER_27 sg13g2_fill_8 + PLACED ( 77280 30240 ) N ;
    - FILLER_28 sg13g2_fill_8 + PLACED ( 77280 30240 ) N ;
    - FILLER_29 sg13g2_fill_8 + PLACED ( 77280 30240 ) N ;
    - FILLER_30 sg13g2_fill_8 + PLACED ( 77280 34020 ) N ;
    - FILLER_31 sg13g2_fill_8 + PLACED ( 77280 34020 ) N ;
    - FILLER_32 sg13g2_fill_8 + PLACED ( 77280 34020 ) N ;
    - FILLER_33 sg13g2_fill_8 + PLACED ( 77280 34020 ) N ;
    - FILLER_34 sg13g2_fill_8 + PLACED ( 77280 34020 ) N ;
    - FILLER_35 sg13g2_fill_8 + PLACED ( 77280 37800 ) N ;
    - FILLER_36 sg13g2_fill_8 + PLACED ( 77280 37800 ) N ;
    - FILLER_37 sg13g2_fill_8 + PLACED ( 77280 37800 ) N ;
    - FILLER_38 sg13g2_fill_8 + PLACED ( 77280 37800 ) N ;
    - FILLER_39 sg13g2_fill_8 + PLACED ( 77280 37800 ) N ;
    - FILLER_40 sg13g2_fill_8 + PLACED ( 77280 41580 ) N ;
    - FILLER_41 sg13g2_fill_8 + PLACED ( 77280 41580 ) N ;
    - FILLER_42 sg13g2_fill_8 + PLACED ( 77280 41580 ) N ;
    - FILLER_43 sg13g2_fill_8 + PLACED ( 77280 41580 ) N ;
    - FILLER_44 sg13g2_fill_8 + PLACED ( 77280 41580 ) N ;
    - FILLER_45 sg13g2_fill_8 + PLACED ( 77280 45360 ) N ;
    - FILLER_46 sg13g2_fill_8 + PLACED ( 77280 45360 ) N ;
    - FILLER_47 sg13g2_fill_8 + PLACED ( 77280 45360 ) N ;
    - FILLER_48 sg13g2_fill_8 + PLACED ( 77280 45360 ) N ;
    - FILLER_49 sg13g2_fill_8 + PLACED ( 77280 45360 ) N ;
    - FILLER_50 sg13g2_fill_8 + PLACED ( 77280 49140 ) N ;
    - FILLER_51 sg13g2_fill_8 + PLACED ( 77280 49140 ) N ;
    - FILLER_52 sg13g2_fill_8 + PLACED ( 77280 49140 ) N ;
    - FILLER_53 sg13g2_fill_8 + PLACED ( 77280 49140 ) N ;
    - FILLER_54 sg13g2_fill_8 + PLACED ( 77280 49140 ) N ;
    - FILLER_55 sg13g2_fill_8 + PLACED ( 77280 52920 ) N ;
    - FILLER_56 sg13g2_fill_8 + PLACED ( 77280 52920 ) N ;
    - FILLER_57 sg13g2_fill_8 + PLACED ( 77280 52920 ) N ;
    - FILLER_58 sg13g2_fill_8 + PLACED ( 77280 52920 ) N ;
    - FILLER_59 sg13g2_fill_8 + PLACED ( 77280 52920 ) N ;
    - FILLER_60 sg13g2_fill_8 + PLACED ( 77280 56700 ) N ;
    - FILLER_61 sg13g2_fill_8 + PLACED ( 77280 56700 ) N ;
    - FILLER_62 sg13g2_fill_8 + PLACED ( 77280 56700 ) N ;
    - FILLER_63 sg13g2_fill_8 + PLACED ( 77280 56700 ) N ;
    - FILLER_64 sg13g2_fill_8 + PLACED ( 77280 56700 ) N ;
    - FILLER_65 sg13g2_fill_8 + PLACED ( 77280 60480 ) N ;
    - FILLER_66 sg13g2_fill_8 + PLACED ( 77280 60480 ) N ;
    - FILLER_67 sg13g2_fill_8 + PLACED ( 77280 60480 ) N ;
    - FILLER_68 sg13g2_fill_8 + PLACED ( 77280 60480 ) N ;
    - FILLER_69 sg13g2_fill_8 + PLACED ( 77280 60480 ) N ;
    - FILLER_70 sg13g2_fill_8 + PLACED ( 77280 64260 ) N ;
    - FILLER_71 sg13g2_fill_8 + PLACED ( 77280 64260 ) N ;
    - FILLER_72 sg13g2_fill_8 + PLACED ( 77280 64260 ) N ;
    - FILLER_73 sg13g2_fill_8 + PLACED ( 77280 64260 ) N ;
    - FILLER_74 sg13g2_fill_8 + PLACED ( 77280 64260 ) N ;
    - FILLER_75 sg13g2_fill_8 + PLACED ( 77280 68040 ) N ;
    - FILLER_76 sg13g2_fill_8 + PLACED ( 77280 68040 ) N ;
    - FILLER_77 sg13g2_fill_8 + PLACED ( 77280 68040 ) N ;
    - FILLER_78 sg13g2_fill_8 + PLACED ( 77280 68040 ) N ;
    - FILLER_79 sg13g2_fill_8 + PLACED ( 77280 68040 ) N ;
    - FILLER_80 sg13g2_fill_8 + PLACED ( 77280 71820 ) N ;
    - FILLER_81 sg13g2_fill_8 + PLACED ( 77280 71820 ) N ;
    - FILLER_82 sg13g2_fill_8 + PLACED ( 77280 71820 ) N ;
    - FILLER_83 sg13g2_fill_8 + PLACED ( 77280 71820 ) N ;
    - FILLER_84 sg13g2_fill_8 + PLACED ( 77280 71820 ) N ;
    - FILLER_85 sg13g2_fill_8 + PLACED ( 77280 75600 ) N ;
    - FILLER_86 sg13g2_fill_8 + PLACED ( 77280 75600 ) N ;
    - FILLER_87 sg13g2_fill_8 + PLACED ( 77280 75600 ) N ;
    - FILLER_88 sg13g2_fill_8 + PLACED ( 77280 75600 ) N ;
    - FILLER_89 sg13g2_fill_8 + PLACED ( 77280 75600 ) N ;
    - FILLER_90 sg13g2_fill_8 + PLACED ( 77280 79380 ) N ;
    - FILLER_91 sg13g2_fill_8 + PLACED ( 77280 79380 ) N ;
    - FILLER_92 sg13g2_fill_8 + PLACED ( 77280 79380 ) N ;
    - FILLER_93 sg13g2_fill_8 + PLACED ( 77280 79380 ) N ;
    - FILLER_94 sg13g2_fill_8 + PLACED ( 77280 79380 ) N ;
    - FILLER_95 sg13g2_fill_8 + PLACED ( 77280 83160 ) N ;
    - FILLER_96 sg13g2_fill_8 + PLACED ( 77280 83160 ) N ;
    - FILLER_97 sg13g2_fill_8 + PLACED ( 77280 83160 ) N ;
    - FILLER_98 sg13g2_fill_8 + PLACED ( 77280 83160 ) N ;
    - FILLER_99 sg13g2_fill_8 + PLACED ( 77280 83160 ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - LAYER Metal1 RECT ( 71716 71716 ) ( 100000 100000 ) ;
    - PLACEMENT RECT ( 71716 71716 ) ( 100000 100000 ) ;
END BLOCKAGES
END DESIGN
