VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xdb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40500 20250 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 731 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 731 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 731 BY 1 STEP 54 0 ;
COMPONENTS 612 ;
    - spare_0_0_inv_0 INVx1_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - spare_0_0_inv_1 INVx1_ASAP7_75t_R + FIXED ( 702 540 ) N ;
    - spare_0_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 864 540 ) N ;
    - spare_0_0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 1188 540 ) N ;
    - spare_0_0_aoi21_0 AOI21x1_ASAP7_75t_R + FIXED ( 1512 540 ) N ;
    - spare_0_0_buf_0 BUFx2_ASAP7_75t_R + FIXED ( 1944 540 ) N ;
    - spare_0_0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 2214 540 ) N ;
    - spare_0_0_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 2376 540 ) N ;
    - spare_0_0_oai21_0 OAI21x1_ASAP7_75t_R + FIXED ( 2538 540 ) N ;
    - spare_0_0_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 2970 540 ) N ;
    - spare_0_0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 3294 540 ) N ;
    - spare_0_0_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 3618 540 ) N ;
    - u_logic_0 NAND2x1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 4860 810 ) FS ;
    - u_logic_2 NAND2x1_ASAP7_75t_R + PLACED ( 8640 810 ) FS ;
    - u_logic_3 NAND2x1_ASAP7_75t_R + PLACED ( 12420 810 ) FS ;
    - u_logic_4 NAND2x1_ASAP7_75t_R + PLACED ( 16200 810 ) FS ;
    - u_logic_5 NAND2x1_ASAP7_75t_R + PLACED ( 19980 810 ) FS ;
    - u_logic_6 NAND2x1_ASAP7_75t_R + PLACED ( 23760 810 ) FS ;
    - u_logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 27540 810 ) FS ;
    - u_logic_8 NAND2x1_ASAP7_75t_R + PLACED ( 31320 810 ) FS ;
    - u_logic_9 NAND2x1_ASAP7_75t_R + PLACED ( 35100 810 ) FS ;
    - u_logic_10 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_logic_11 NAND2x1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - u_logic_12 NAND2x1_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
    - u_logic_13 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
    - u_logic_14 NAND2x1_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
    - u_logic_15 NAND2x1_ASAP7_75t_R + PLACED ( 19980 1080 ) N ;
    - u_logic_16 NAND2x1_ASAP7_75t_R + PLACED ( 23760 1080 ) N ;
    - u_logic_17 NAND2x1_ASAP7_75t_R + PLACED ( 27540 1080 ) N ;
    - u_logic_18 NAND2x1_ASAP7_75t_R + PLACED ( 31320 1080 ) N ;
    - u_logic_19 NAND2x1_ASAP7_75t_R + PLACED ( 35100 1080 ) N ;
    - u_logic_20 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - u_logic_21 NAND2x1_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
    - u_logic_22 NAND2x1_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
    - u_logic_23 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1350 ) FS ;
    - u_logic_24 NAND2x1_ASAP7_75t_R + PLACED ( 16200 1350 ) FS ;
    - u_logic_25 NAND2x1_ASAP7_75t_R + PLACED ( 19980 1350 ) FS ;
    - u_logic_26 NAND2x1_ASAP7_75t_R + PLACED ( 23760 1350 ) FS ;
    - u_logic_27 NAND2x1_ASAP7_75t_R + PLACED ( 27540 1350 ) FS ;
    - u_logic_28 NAND2x1_ASAP7_75t_R + PLACED ( 31320 1350 ) FS ;
    - u_logic_29 NAND2x1_ASAP7_75t_R + PLACED ( 35100 1350 ) FS ;
    - u_logic_30 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - u_logic_31 NAND2x1_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - u_logic_32 NAND2x1_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
    - u_logic_33 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1620 ) N ;
    - u_logic_34 NAND2x1_ASAP7_75t_R + PLACED ( 16200 1620 ) N ;
    - u_logic_35 NAND2x1_ASAP7_75t_R + PLACED ( 19980 1620 ) N ;
    - u_logic_36 NAND2x1_ASAP7_75t_R + PLACED ( 23760 1620 ) N ;
    - u_logic_37 NAND2x1_ASAP7_75t_R + PLACED ( 27540 1620 ) N ;
    - u_logic_38 NAND2x1_ASAP7_75t_R + PLACED ( 31320 1620 ) N ;
    - u_logic_39 NAND2x1_ASAP7_75t_R + PLACED ( 35100 1620 ) N ;
    - u_logic_40 NAND2x1_ASAP7_75t_R + PLACED ( 1080 1890 ) FS ;
    - u_logic_41 NAND2x1_ASAP7_75t_R + PLACED ( 4860 1890 ) FS ;
    - u_logic_42 NAND2x1_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
    - u_logic_43 NAND2x1_ASAP7_75t_R + PLACED ( 12420 1890 ) FS ;
    - u_logic_44 NAND2x1_ASAP7_75t_R + PLACED ( 16200 1890 ) FS ;
    - u_logic_45 NAND2x1_ASAP7_75t_R + PLACED ( 19980 1890 ) FS ;
    - u_logic_46 NAND2x1_ASAP7_75t_R + PLACED ( 23760 1890 ) FS ;
    - u_logic_47 NAND2x1_ASAP7_75t_R + PLACED ( 27540 1890 ) FS ;
    - u_logic_48 NAND2x1_ASAP7_75t_R + PLACED ( 31320 1890 ) FS ;
    - u_logic_49 NAND2x1_ASAP7_75t_R + PLACED ( 35100 1890 ) FS ;
    - u_logic_50 NAND2x1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - u_logic_51 NAND2x1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - u_logic_52 NAND2x1_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - u_logic_53 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
    - u_logic_54 NAND2x1_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
    - u_logic_55 NAND2x1_ASAP7_75t_R + PLACED ( 19980 2160 ) N ;
    - u_logic_56 NAND2x1_ASAP7_75t_R + PLACED ( 23760 2160 ) N ;
    - u_logic_57 NAND2x1_ASAP7_75t_R + PLACED ( 27540 2160 ) N ;
    - u_logic_58 NAND2x1_ASAP7_75t_R + PLACED ( 31320 2160 ) N ;
    - u_logic_59 NAND2x1_ASAP7_75t_R + PLACED ( 35100 2160 ) N ;
    - u_logic_60 NAND2x1_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_logic_61 NAND2x1_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
    - u_logic_62 NAND2x1_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - u_logic_63 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2430 ) FS ;
    - u_logic_64 NAND2x1_ASAP7_75t_R + PLACED ( 16200 2430 ) FS ;
    - u_logic_65 NAND2x1_ASAP7_75t_R + PLACED ( 19980 2430 ) FS ;
    - u_logic_66 NAND2x1_ASAP7_75t_R + PLACED ( 23760 2430 ) FS ;
    - u_logic_67 NAND2x1_ASAP7_75t_R + PLACED ( 27540 2430 ) FS ;
    - u_logic_68 NAND2x1_ASAP7_75t_R + PLACED ( 31320 2430 ) FS ;
    - u_logic_69 NAND2x1_ASAP7_75t_R + PLACED ( 35100 2430 ) FS ;
    - u_logic_70 NAND2x1_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
    - u_logic_71 NAND2x1_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
    - u_logic_72 NAND2x1_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
    - u_logic_73 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
    - u_logic_74 NAND2x1_ASAP7_75t_R + PLACED ( 16200 2700 ) N ;
    - u_logic_75 NAND2x1_ASAP7_75t_R + PLACED ( 19980 2700 ) N ;
    - u_logic_76 NAND2x1_ASAP7_75t_R + PLACED ( 23760 2700 ) N ;
    - u_logic_77 NAND2x1_ASAP7_75t_R + PLACED ( 27540 2700 ) N ;
    - u_logic_78 NAND2x1_ASAP7_75t_R + PLACED ( 31320 2700 ) N ;
    - u_logic_79 NAND2x1_ASAP7_75t_R + PLACED ( 35100 2700 ) N ;
    - u_logic_80 NAND2x1_ASAP7_75t_R + PLACED ( 1080 2970 ) FS ;
    - u_logic_81 NAND2x1_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
    - u_logic_82 NAND2x1_ASAP7_75t_R + PLACED ( 8640 2970 ) FS ;
    - u_logic_83 NAND2x1_ASAP7_75t_R + PLACED ( 12420 2970 ) FS ;
    - u_logic_84 NAND2x1_ASAP7_75t_R + PLACED ( 16200 2970 ) FS ;
    - u_logic_85 NAND2x1_ASAP7_75t_R + PLACED ( 19980 2970 ) FS ;
    - u_logic_86 NAND2x1_ASAP7_75t_R + PLACED ( 23760 2970 ) FS ;
    - u_logic_87 NAND2x1_ASAP7_75t_R + PLACED ( 27540 2970 ) FS ;
    - u_logic_88 NAND2x1_ASAP7_75t_R + PLACED ( 31320 2970 ) FS ;
    - u_logic_89 NAND2x1_ASAP7_75t_R + PLACED ( 35100 2970 ) FS ;
    - u_logic_90 NAND2x1_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
    - u_logic_91 NAND2x1_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
    - u_logic_92 NAND2x1_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
    - u_logic_93 NAND2x1_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
    - u_logic_94 NAND2x1_ASAP7_75t_R + PLACED ( 16200 3240 ) N ;
    - u_logic_95 NAND2x1_ASAP7_75t_R + PLACED ( 19980 3240 ) N ;
    - u_logic_96 NAND2x1_ASAP7_75t_R + PLACED ( 23760 3240 ) N ;
    - u_logic_97 NAND2x1_ASAP7_75t_R + PLACED ( 27540 3240 ) N ;
    - u_logic_98 NAND2x1_ASAP7_75t_R + PLACED ( 31320 3240 ) N ;
    - u_logic_99 NAND2x1_ASAP7_75t_R + PLACED ( 35100 3240 ) N ;
    - u_logic_100 NAND2x1_ASAP7_75t_R + PLACED ( 1080 3510 ) FS ;
    - u_logic_101 NAND2x1_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
    - u_logic_102 NAND2x1_ASAP7_75t_R + PLACED ( 8640 3510 ) FS ;
    - u_logic_103 NAND2x1_ASAP7_75t_R + PLACED ( 12420 3510 ) FS ;
    - u_logic_104 NAND2x1_ASAP7_75t_R + PLACED ( 16200 3510 ) FS ;
    - u_logic_105 NAND2x1_ASAP7_75t_R + PLACED ( 19980 3510 ) FS ;
    - u_logic_106 NAND2x1_ASAP7_75t_R + PLACED ( 23760 3510 ) FS ;
    - u_logic_107 NAND2x1_ASAP7_75t_R + PLACED ( 27540 3510 ) FS ;
    - u_logic_108 NAND2x1_ASAP7_75t_R + PLACED ( 31320 3510 ) FS ;
    - u_logic_109 NAND2x1_ASAP7_75t_R + PLACED ( 35100 3510 ) FS ;
    - u_logic_110 NAND2x1_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
    - u_logic_111 NAND2x1_ASAP7_75t_R + PLACED ( 4860 3780 ) N ;
    - u_logic_112 NAND2x1_ASAP7_75t_R + PLACED ( 8640 3780 ) N ;
    - u_logic_113 NAND2x1_ASAP7_75t_R + PLACED ( 12420 3780 ) N ;
    - u_logic_114 NAND2x1_ASAP7_75t_R + PLACED ( 16200 3780 ) N ;
    - u_logic_115 NAND2x1_ASAP7_75t_R + PLACED ( 19980 3780 ) N ;
    - u_logic_116 NAND2x1_ASAP7_75t_R + PLACED ( 23760 3780 ) N ;
    - u_logic_117 NAND2x1_ASAP7_75t_R + PLACED ( 27540 3780 ) N ;
    - u_logic_118 NAND2x1_ASAP7_75t_R + PLACED ( 31320 3780 ) N ;
    - u_logic_119 NAND2x1_ASAP7_75t_R + PLACED ( 35100 3780 ) N ;
    - u_logic_120 NAND2x1_ASAP7_75t_R + PLACED ( 1080 4050 ) FS ;
    - u_logic_121 NAND2x1_ASAP7_75t_R + PLACED ( 4860 4050 ) FS ;
    - u_logic_122 NAND2x1_ASAP7_75t_R + PLACED ( 8640 4050 ) FS ;
    - u_logic_123 NAND2x1_ASAP7_75t_R + PLACED ( 12420 4050 ) FS ;
    - u_logic_124 NAND2x1_ASAP7_75t_R + PLACED ( 16200 4050 ) FS ;
    - u_logic_125 NAND2x1_ASAP7_75t_R + PLACED ( 19980 4050 ) FS ;
    - u_logic_126 NAND2x1_ASAP7_75t_R + PLACED ( 23760 4050 ) FS ;
    - u_logic_127 NAND2x1_ASAP7_75t_R + PLACED ( 27540 4050 ) FS ;
    - u_logic_128 NAND2x1_ASAP7_75t_R + PLACED ( 31320 4050 ) FS ;
    - u_logic_129 NAND2x1_ASAP7_75t_R + PLACED ( 35100 4050 ) FS ;
    - u_logic_130 NAND2x1_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
    - u_logic_131 NAND2x1_ASAP7_75t_R + PLACED ( 4860 4320 ) N ;
    - u_logic_132 NAND2x1_ASAP7_75t_R + PLACED ( 8640 4320 ) N ;
    - u_logic_133 NAND2x1_ASAP7_75t_R + PLACED ( 12420 4320 ) N ;
    - u_logic_134 NAND2x1_ASAP7_75t_R + PLACED ( 16200 4320 ) N ;
    - u_logic_135 NAND2x1_ASAP7_75t_R + PLACED ( 19980 4320 ) N ;
    - u_logic_136 NAND2x1_ASAP7_75t_R + PLACED ( 23760 4320 ) N ;
    - u_logic_137 NAND2x1_ASAP7_75t_R + PLACED ( 27540 4320 ) N ;
    - u_logic_138 NAND2x1_ASAP7_75t_R + PLACED ( 31320 4320 ) N ;
    - u_logic_139 NAND2x1_ASAP7_75t_R + PLACED ( 35100 4320 ) N ;
    - u_logic_140 NAND2x1_ASAP7_75t_R + PLACED ( 1080 4590 ) FS ;
    - u_logic_141 NAND2x1_ASAP7_75t_R + PLACED ( 4860 4590 ) FS ;
    - u_logic_142 NAND2x1_ASAP7_75t_R + PLACED ( 8640 4590 ) FS ;
    - u_logic_143 NAND2x1_ASAP7_75t_R + PLACED ( 12420 4590 ) FS ;
    - u_logic_144 NAND2x1_ASAP7_75t_R + PLACED ( 16200 4590 ) FS ;
    - u_logic_145 NAND2x1_ASAP7_75t_R + PLACED ( 19980 4590 ) FS ;
    - u_logic_146 NAND2x1_ASAP7_75t_R + PLACED ( 23760 4590 ) FS ;
    - u_logic_147 NAND2x1_ASAP7_75t_R + PLACED ( 27540 4590 ) FS ;
    - u_logic_148 NAND2x1_ASAP7_75t_R + PLACED ( 31320 4590 ) FS ;
    - u_logic_149 NAND2x1_ASAP7_75t_R + PLACED ( 35100 4590 ) FS ;
    - u_logic_150 NAND2x1_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
    - u_logic_151 NAND2x1_ASAP7_75t_R + PLACED ( 4860 4860 ) N ;
    - u_logic_152 NAND2x1_ASAP7_75t_R + PLACED ( 8640 4860 ) N ;
    - u_logic_153 NAND2x1_ASAP7_75t_R + PLACED ( 12420 4860 ) N ;
    - u_logic_154 NAND2x1_ASAP7_75t_R + PLACED ( 16200 4860 ) N ;
    - u_logic_155 NAND2x1_ASAP7_75t_R + PLACED ( 19980 4860 ) N ;
    - u_logic_156 NAND2x1_ASAP7_75t_R + PLACED ( 23760 4860 ) N ;
    - u_logic_157 NAND2x1_ASAP7_75t_R + PLACED ( 27540 4860 ) N ;
    - u_logic_158 NAND2x1_ASAP7_75t_R + PLACED ( 31320 4860 ) N ;
    - u_logic_159 NAND2x1_ASAP7_75t_R + PLACED ( 35100 4860 ) N ;
    - u_logic_160 NAND2x1_ASAP7_75t_R + PLACED ( 1080 5130 ) FS ;
    - u_logic_161 NAND2x1_ASAP7_75t_R + PLACED ( 4860 5130 ) FS ;
    - u_logic_162 NAND2x1_ASAP7_75t_R + PLACED ( 8640 5130 ) FS ;
    - u_logic_163 NAND2x1_ASAP7_75t_R + PLACED ( 12420 5130 ) FS ;
    - u_logic_164 NAND2x1_ASAP7_75t_R + PLACED ( 16200 5130 ) FS ;
    - u_logic_165 NAND2x1_ASAP7_75t_R + PLACED ( 19980 5130 ) FS ;
    - u_logic_166 NAND2x1_ASAP7_75t_R + PLACED ( 23760 5130 ) FS ;
    - u_logic_167 NAND2x1_ASAP7_75t_R + PLACED ( 27540 5130 ) FS ;
    - u_logic_168 NAND2x1_ASAP7_75t_R + PLACED ( 31320 5130 ) FS ;
    - u_logic_169 NAND2x1_ASAP7_75t_R + PLACED ( 35100 5130 ) FS ;
    - u_logic_170 NAND2x1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - u_logic_171 NAND2x1_ASAP7_75t_R + PLACED ( 4860 5400 ) N ;
    - u_logic_172 NAND2x1_ASAP7_75t_R + PLACED ( 8640 5400 ) N ;
    - u_logic_173 NAND2x1_ASAP7_75t_R + PLACED ( 12420 5400 ) N ;
    - u_logic_174 NAND2x1_ASAP7_75t_R + PLACED ( 16200 5400 ) N ;
    - u_logic_175 NAND2x1_ASAP7_75t_R + PLACED ( 19980 5400 ) N ;
    - u_logic_176 NAND2x1_ASAP7_75t_R + PLACED ( 23760 5400 ) N ;
    - u_logic_177 NAND2x1_ASAP7_75t_R + PLACED ( 27540 5400 ) N ;
    - u_logic_178 NAND2x1_ASAP7_75t_R + PLACED ( 31320 5400 ) N ;
    - u_logic_179 NAND2x1_ASAP7_75t_R + PLACED ( 35100 5400 ) N ;
    - u_logic_180 NAND2x1_ASAP7_75t_R + PLACED ( 1080 5670 ) FS ;
    - u_logic_181 NAND2x1_ASAP7_75t_R + PLACED ( 4860 5670 ) FS ;
    - u_logic_182 NAND2x1_ASAP7_75t_R + PLACED ( 8640 5670 ) FS ;
    - u_logic_183 NAND2x1_ASAP7_75t_R + PLACED ( 12420 5670 ) FS ;
    - u_logic_184 NAND2x1_ASAP7_75t_R + PLACED ( 16200 5670 ) FS ;
    - u_logic_185 NAND2x1_ASAP7_75t_R + PLACED ( 19980 5670 ) FS ;
    - u_logic_186 NAND2x1_ASAP7_75t_R + PLACED ( 23760 5670 ) FS ;
    - u_logic_187 NAND2x1_ASAP7_75t_R + PLACED ( 27540 5670 ) FS ;
    - u_logic_188 NAND2x1_ASAP7_75t_R + PLACED ( 31320 5670 ) FS ;
    - u_logic_189 NAND2x1_ASAP7_75t_R + PLACED ( 35100 5670 ) FS ;
    - u_logic_190 NAND2x1_ASAP7_75t_R + PLACED ( 1080 5940 ) N ;
    - u_logic_191 NAND2x1_ASAP7_75t_R + PLACED ( 4860 5940 ) N ;
    - u_logic_192 NAND2x1_ASAP7_75t_R + PLACED ( 8640 5940 ) N ;
    - u_logic_193 NAND2x1_ASAP7_75t_R + PLACED ( 12420 5940 ) N ;
    - u_logic_194 NAND2x1_ASAP7_75t_R + PLACED ( 16200 5940 ) N ;
    - u_logic_195 NAND2x1_ASAP7_75t_R + PLACED ( 19980 5940 ) N ;
    - u_logic_196 NAND2x1_ASAP7_75t_R + PLACED ( 23760 5940 ) N ;
    - u_logic_197 NAND2x1_ASAP7_75t_R + PLACED ( 27540 5940 ) N ;
    - u_logic_198 NAND2x1_ASAP7_75t_R + PLACED ( 31320 5940 ) N ;
    - u_logic_199 NAND2x1_ASAP7_75t_R + PLACED ( 35100 5940 ) N ;
    - u_logic_200 NAND2x1_ASAP7_75t_R + PLACED ( 1080 6210 ) FS ;
    - u_logic_201 NAND2x1_ASAP7_75t_R + PLACED ( 4860 6210 ) FS ;
    - u_logic_202 NAND2x1_ASAP7_75t_R + PLACED ( 8640 6210 ) FS ;
    - u_logic_203 NAND2x1_ASAP7_75t_R + PLACED ( 12420 6210 ) FS ;
    - u_logic_204 NAND2x1_ASAP7_75t_R + PLACED ( 16200 6210 ) FS ;
    - u_logic_205 NAND2x1_ASAP7_75t_R + PLACED ( 19980 6210 ) FS ;
    - u_logic_206 NAND2x1_ASAP7_75t_R + PLACED ( 23760 6210 ) FS ;
    - u_logic_207 NAND2x1_ASAP7_75t_R + PLACED ( 27540 6210 ) FS ;
    - u_logic_208 NAND2x1_ASAP7_75t_R + PLACED ( 31320 6210 ) FS ;
    - u_logic_209 NAND2x1_ASAP7_75t_R + PLACED ( 35100 6210 ) FS ;
    - u_logic_210 NAND2x1_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
    - u_logic_211 NAND2x1_ASAP7_75t_R + PLACED ( 4860 6480 ) N ;
    - u_logic_212 NAND2x1_ASAP7_75t_R + PLACED ( 8640 6480 ) N ;
    - u_logic_213 NAND2x1_ASAP7_75t_R + PLACED ( 12420 6480 ) N ;
    - u_logic_214 NAND2x1_ASAP7_75t_R + PLACED ( 16200 6480 ) N ;
    - u_logic_215 NAND2x1_ASAP7_75t_R + PLACED ( 19980 6480 ) N ;
    - u_logic_216 NAND2x1_ASAP7_75t_R + PLACED ( 23760 6480 ) N ;
    - u_logic_217 NAND2x1_ASAP7_75t_R + PLACED ( 27540 6480 ) N ;
    - u_logic_218 NAND2x1_ASAP7_75t_R + PLACED ( 31320 6480 ) N ;
    - u_logic_219 NAND2x1_ASAP7_75t_R + PLACED ( 35100 6480 ) N ;
    - u_logic_220 NAND2x1_ASAP7_75t_R + PLACED ( 1080 6750 ) FS ;
    - u_logic_221 NAND2x1_ASAP7_75t_R + PLACED ( 4860 6750 ) FS ;
    - u_logic_222 NAND2x1_ASAP7_75t_R + PLACED ( 8640 6750 ) FS ;
    - u_logic_223 NAND2x1_ASAP7_75t_R + PLACED ( 12420 6750 ) FS ;
    - u_logic_224 NAND2x1_ASAP7_75t_R + PLACED ( 16200 6750 ) FS ;
    - u_logic_225 NAND2x1_ASAP7_75t_R + PLACED ( 19980 6750 ) FS ;
    - u_logic_226 NAND2x1_ASAP7_75t_R + PLACED ( 23760 6750 ) FS ;
    - u_logic_227 NAND2x1_ASAP7_75t_R + PLACED ( 27540 6750 ) FS ;
    - u_logic_228 NAND2x1_ASAP7_75t_R + PLACED ( 31320 6750 ) FS ;
    - u_logic_229 NAND2x1_ASAP7_75t_R + PLACED ( 35100 6750 ) FS ;
    - u_logic_230 NAND2x1_ASAP7_75t_R + PLACED ( 1080 7020 ) N ;
    - u_logic_231 NAND2x1_ASAP7_75t_R + PLACED ( 4860 7020 ) N ;
    - u_logic_232 NAND2x1_ASAP7_75t_R + PLACED ( 8640 7020 ) N ;
    - u_logic_233 NAND2x1_ASAP7_75t_R + PLACED ( 12420 7020 ) N ;
    - u_logic_234 NAND2x1_ASAP7_75t_R + PLACED ( 16200 7020 ) N ;
    - u_logic_235 NAND2x1_ASAP7_75t_R + PLACED ( 19980 7020 ) N ;
    - u_logic_236 NAND2x1_ASAP7_75t_R + PLACED ( 23760 7020 ) N ;
    - u_logic_237 NAND2x1_ASAP7_75t_R + PLACED ( 27540 7020 ) N ;
    - u_logic_238 NAND2x1_ASAP7_75t_R + PLACED ( 31320 7020 ) N ;
    - u_logic_239 NAND2x1_ASAP7_75t_R + PLACED ( 35100 7020 ) N ;
    - u_logic_240 NAND2x1_ASAP7_75t_R + PLACED ( 1080 7290 ) FS ;
    - u_logic_241 NAND2x1_ASAP7_75t_R + PLACED ( 4860 7290 ) FS ;
    - u_logic_242 NAND2x1_ASAP7_75t_R + PLACED ( 8640 7290 ) FS ;
    - u_logic_243 NAND2x1_ASAP7_75t_R + PLACED ( 12420 7290 ) FS ;
    - u_logic_244 NAND2x1_ASAP7_75t_R + PLACED ( 16200 7290 ) FS ;
    - u_logic_245 NAND2x1_ASAP7_75t_R + PLACED ( 19980 7290 ) FS ;
    - u_logic_246 NAND2x1_ASAP7_75t_R + PLACED ( 23760 7290 ) FS ;
    - u_logic_247 NAND2x1_ASAP7_75t_R + PLACED ( 27540 7290 ) FS ;
    - u_logic_248 NAND2x1_ASAP7_75t_R + PLACED ( 31320 7290 ) FS ;
    - u_logic_249 NAND2x1_ASAP7_75t_R + PLACED ( 35100 7290 ) FS ;
    - u_logic_250 NAND2x1_ASAP7_75t_R + PLACED ( 1080 7560 ) N ;
    - u_logic_251 NAND2x1_ASAP7_75t_R + PLACED ( 4860 7560 ) N ;
    - u_logic_252 NAND2x1_ASAP7_75t_R + PLACED ( 8640 7560 ) N ;
    - u_logic_253 NAND2x1_ASAP7_75t_R + PLACED ( 12420 7560 ) N ;
    - u_logic_254 NAND2x1_ASAP7_75t_R + PLACED ( 16200 7560 ) N ;
    - u_logic_255 NAND2x1_ASAP7_75t_R + PLACED ( 19980 7560 ) N ;
    - u_logic_256 NAND2x1_ASAP7_75t_R + PLACED ( 23760 7560 ) N ;
    - u_logic_257 NAND2x1_ASAP7_75t_R + PLACED ( 27540 7560 ) N ;
    - u_logic_258 NAND2x1_ASAP7_75t_R + PLACED ( 31320 7560 ) N ;
    - u_logic_259 NAND2x1_ASAP7_75t_R + PLACED ( 35100 7560 ) N ;
    - u_logic_260 NAND2x1_ASAP7_75t_R + PLACED ( 1080 7830 ) FS ;
    - u_logic_261 NAND2x1_ASAP7_75t_R + PLACED ( 4860 7830 ) FS ;
    - u_logic_262 NAND2x1_ASAP7_75t_R + PLACED ( 8640 7830 ) FS ;
    - u_logic_263 NAND2x1_ASAP7_75t_R + PLACED ( 12420 7830 ) FS ;
    - u_logic_264 NAND2x1_ASAP7_75t_R + PLACED ( 16200 7830 ) FS ;
    - u_logic_265 NAND2x1_ASAP7_75t_R + PLACED ( 19980 7830 ) FS ;
    - u_logic_266 NAND2x1_ASAP7_75t_R + PLACED ( 23760 7830 ) FS ;
    - u_logic_267 NAND2x1_ASAP7_75t_R + PLACED ( 27540 7830 ) FS ;
    - u_logic_268 NAND2x1_ASAP7_75t_R + PLACED ( 31320 7830 ) FS ;
    - u_logic_269 NAND2x1_ASAP7_75t_R + PLACED ( 35100 7830 ) FS ;
    - u_logic_270 NAND2x1_ASAP7_75t_R + PLACED ( 1080 8100 ) N ;
    - u_logic_271 NAND2x1_ASAP7_75t_R + PLACED ( 4860 8100 ) N ;
    - u_logic_272 NAND2x1_ASAP7_75t_R + PLACED ( 8640 8100 ) N ;
    - u_logic_273 NAND2x1_ASAP7_75t_R + PLACED ( 12420 8100 ) N ;
    - u_logic_274 NAND2x1_ASAP7_75t_R + PLACED ( 16200 8100 ) N ;
    - u_logic_275 NAND2x1_ASAP7_75t_R + PLACED ( 19980 8100 ) N ;
    - u_logic_276 NAND2x1_ASAP7_75t_R + PLACED ( 23760 8100 ) N ;
    - u_logic_277 NAND2x1_ASAP7_75t_R + PLACED ( 27540 8100 ) N ;
    - u_logic_278 NAND2x1_ASAP7_75t_R + PLACED ( 31320 8100 ) N ;
    - u_logic_279 NAND2x1_ASAP7_75t_R + PLACED ( 35100 8100 ) N ;
    - u_logic_280 NAND2x1_ASAP7_75t_R + PLACED ( 1080 8370 ) FS ;
    - u_logic_281 NAND2x1_ASAP7_75t_R + PLACED ( 4860 8370 ) FS ;
    - u_logic_282 NAND2x1_ASAP7_75t_R + PLACED ( 8640 8370 ) FS ;
    - u_logic_283 NAND2x1_ASAP7_75t_R + PLACED ( 12420 8370 ) FS ;
    - u_logic_284 NAND2x1_ASAP7_75t_R + PLACED ( 16200 8370 ) FS ;
    - u_logic_285 NAND2x1_ASAP7_75t_R + PLACED ( 19980 8370 ) FS ;
    - u_logic_286 NAND2x1_ASAP7_75t_R + PLACED ( 23760 8370 ) FS ;
    - u_logic_287 NAND2x1_ASAP7_75t_R + PLACED ( 27540 8370 ) FS ;
    - u_logic_288 NAND2x1_ASAP7_75t_R + PLACED ( 31320 8370 ) FS ;
    - u_logic_289 NAND2x1_ASAP7_75t_R + PLACED ( 35100 8370 ) FS ;
    - u_logic_290 NAND2x1_ASAP7_75t_R + PLACED ( 1080 8640 ) N ;
    - u_logic_291 NAND2x1_ASAP7_75t_R + PLACED ( 4860 8640 ) N ;
    - u_logic_292 NAND2x1_ASAP7_75t_R + PLACED ( 8640 8640 ) N ;
    - u_logic_293 NAND2x1_ASAP7_75t_R + PLACED ( 12420 8640 ) N ;
    - u_logic_294 NAND2x1_ASAP7_75t_R + PLACED ( 16200 8640 ) N ;
    - u_logic_295 NAND2x1_ASAP7_75t_R + PLACED ( 19980 8640 ) N ;
    - u_logic_296 NAND2x1_ASAP7_75t_R + PLACED ( 23760 8640 ) N ;
    - u_logic_297 NAND2x1_ASAP7_75t_R + PLACED ( 27540 8640 ) N ;
    - u_logic_298 NAND2x1_ASAP7_75t_R + PLACED ( 31320 8640 ) N ;
    - u_logic_299 NAND2x1_ASAP7_75t_R + PLACED ( 35100 8640 ) N ;
    - u_logic_300 NAND2x1_ASAP7_75t_R + PLACED ( 1080 8910 ) FS ;
    - u_logic_301 NAND2x1_ASAP7_75t_R + PLACED ( 4860 8910 ) FS ;
    - u_logic_302 NAND2x1_ASAP7_75t_R + PLACED ( 8640 8910 ) FS ;
    - u_logic_303 NAND2x1_ASAP7_75t_R + PLACED ( 12420 8910 ) FS ;
    - u_logic_304 NAND2x1_ASAP7_75t_R + PLACED ( 16200 8910 ) FS ;
    - u_logic_305 NAND2x1_ASAP7_75t_R + PLACED ( 19980 8910 ) FS ;
    - u_logic_306 NAND2x1_ASAP7_75t_R + PLACED ( 23760 8910 ) FS ;
    - u_logic_307 NAND2x1_ASAP7_75t_R + PLACED ( 27540 8910 ) FS ;
    - u_logic_308 NAND2x1_ASAP7_75t_R + PLACED ( 31320 8910 ) FS ;
    - u_logic_309 NAND2x1_ASAP7_75t_R + PLACED ( 35100 8910 ) FS ;
    - u_logic_310 NAND2x1_ASAP7_75t_R + PLACED ( 1080 9180 ) N ;
    - u_logic_311 NAND2x1_ASAP7_75t_R + PLACED ( 4860 9180 ) N ;
    - u_logic_312 NAND2x1_ASAP7_75t_R + PLACED ( 8640 9180 ) N ;
    - u_logic_313 NAND2x1_ASAP7_75t_R + PLACED ( 12420 9180 ) N ;
    - u_logic_314 NAND2x1_ASAP7_75t_R + PLACED ( 16200 9180 ) N ;
    - u_logic_315 NAND2x1_ASAP7_75t_R + PLACED ( 19980 9180 ) N ;
    - u_logic_316 NAND2x1_ASAP7_75t_R + PLACED ( 23760 9180 ) N ;
    - u_logic_317 NAND2x1_ASAP7_75t_R + PLACED ( 27540 9180 ) N ;
    - u_logic_318 NAND2x1_ASAP7_75t_R + PLACED ( 31320 9180 ) N ;
    - u_logic_319 NAND2x1_ASAP7_75t_R + PLACED ( 35100 9180 ) N ;
    - u_logic_320 NAND2x1_ASAP7_75t_R + PLACED ( 1080 9450 ) FS ;
    - u_logic_321 NAND2x1_ASAP7_75t_R + PLACED ( 4860 9450 ) FS ;
    - u_logic_322 NAND2x1_ASAP7_75t_R + PLACED ( 8640 9450 ) FS ;
    - u_logic_323 NAND2x1_ASAP7_75t_R + PLACED ( 12420 9450 ) FS ;
    - u_logic_324 NAND2x1_ASAP7_75t_R + PLACED ( 16200 9450 ) FS ;
    - u_logic_325 NAND2x1_ASAP7_75t_R + PLACED ( 19980 9450 ) FS ;
    - u_logic_326 NAND2x1_ASAP7_75t_R + PLACED ( 23760 9450 ) FS ;
    - u_logic_327 NAND2x1_ASAP7_75t_R + PLACED ( 27540 9450 ) FS ;
    - u_logic_328 NAND2x1_ASAP7_75t_R + PLACED ( 31320 9450 ) FS ;
    - u_logic_329 NAND2x1_ASAP7_75t_R + PLACED ( 35100 9450 ) FS ;
    - u_logic_330 NAND2x1_ASAP7_75t_R + PLACED ( 1080 9720 ) N ;
    - u_logic_331 NAND2x1_ASAP7_75t_R + PLACED ( 4860 9720 ) N ;
    - u_logic_332 NAND2x1_ASAP7_75t_R + PLACED ( 8640 9720 ) N ;
    - u_logic_333 NAND2x1_ASAP7_75t_R + PLACED ( 12420 9720 ) N ;
    - u_logic_334 NAND2x1_ASAP7_75t_R + PLACED ( 16200 9720 ) N ;
    - u_logic_335 NAND2x1_ASAP7_75t_R + PLACED ( 19980 9720 ) N ;
    - u_logic_336 NAND2x1_ASAP7_75t_R + PLACED ( 23760 9720 ) N ;
    - u_logic_337 NAND2x1_ASAP7_75t_R + PLACED ( 27540 9720 ) N ;
    - u_logic_338 NAND2x1_ASAP7_75t_R + PLACED ( 31320 9720 ) N ;
    - u_logic_339 NAND2x1_ASAP7_75t_R + PLACED ( 35100 9720 ) N ;
    - u_logic_340 NAND2x1_ASAP7_75t_R + PLACED ( 1080 9990 ) FS ;
    - u_logic_341 NAND2x1_ASAP7_75t_R + PLACED ( 4860 9990 ) FS ;
    - u_logic_342 NAND2x1_ASAP7_75t_R + PLACED ( 8640 9990 ) FS ;
    - u_logic_343 NAND2x1_ASAP7_75t_R + PLACED ( 12420 9990 ) FS ;
    - u_logic_344 NAND2x1_ASAP7_75t_R + PLACED ( 16200 9990 ) FS ;
    - u_logic_345 NAND2x1_ASAP7_75t_R + PLACED ( 19980 9990 ) FS ;
    - u_logic_346 NAND2x1_ASAP7_75t_R + PLACED ( 23760 9990 ) FS ;
    - u_logic_347 NAND2x1_ASAP7_75t_R + PLACED ( 27540 9990 ) FS ;
    - u_logic_348 NAND2x1_ASAP7_75t_R + PLACED ( 31320 9990 ) FS ;
    - u_logic_349 NAND2x1_ASAP7_75t_R + PLACED ( 35100 9990 ) FS ;
    - u_logic_350 NAND2x1_ASAP7_75t_R + PLACED ( 1080 10260 ) N ;
    - u_logic_351 NAND2x1_ASAP7_75t_R + PLACED ( 4860 10260 ) N ;
    - u_logic_352 NAND2x1_ASAP7_75t_R + PLACED ( 8640 10260 ) N ;
    - u_logic_353 NAND2x1_ASAP7_75t_R + PLACED ( 12420 10260 ) N ;
    - u_logic_354 NAND2x1_ASAP7_75t_R + PLACED ( 16200 10260 ) N ;
    - u_logic_355 NAND2x1_ASAP7_75t_R + PLACED ( 19980 10260 ) N ;
    - u_logic_356 NAND2x1_ASAP7_75t_R + PLACED ( 23760 10260 ) N ;
    - u_logic_357 NAND2x1_ASAP7_75t_R + PLACED ( 27540 10260 ) N ;
    - u_logic_358 NAND2x1_ASAP7_75t_R + PLACED ( 31320 10260 ) N ;
    - u_logic_359 NAND2x1_ASAP7_75t_R + PLACED ( 35100 10260 ) N ;
    - u_logic_360 NAND2x1_ASAP7_75t_R + PLACED ( 1080 10530 ) FS ;
    - u_logic_361 NAND2x1_ASAP7_75t_R + PLACED ( 4860 10530 ) FS ;
    - u_logic_362 NAND2x1_ASAP7_75t_R + PLACED ( 8640 10530 ) FS ;
    - u_logic_363 NAND2x1_ASAP7_75t_R + PLACED ( 12420 10530 ) FS ;
    - u_logic_364 NAND2x1_ASAP7_75t_R + PLACED ( 16200 10530 ) FS ;
    - u_logic_365 NAND2x1_ASAP7_75t_R + PLACED ( 19980 10530 ) FS ;
    - u_logic_366 NAND2x1_ASAP7_75t_R + PLACED ( 23760 10530 ) FS ;
    - u_logic_367 NAND2x1_ASAP7_75t_R + PLACED ( 27540 10530 ) FS ;
    - u_logic_368 NAND2x1_ASAP7_75t_R + PLACED ( 31320 10530 ) FS ;
    - u_logic_369 NAND2x1_ASAP7_75t_R + PLACED ( 35100 10530 ) FS ;
    - u_logic_370 NAND2x1_ASAP7_75t_R + PLACED ( 1080 10800 ) N ;
    - u_logic_371 NAND2x1_ASAP7_75t_R + PLACED ( 4860 10800 ) N ;
    - u_logic_372 NAND2x1_ASAP7_75t_R + PLACED ( 8640 10800 ) N ;
    - u_logic_373 NAND2x1_ASAP7_75t_R + PLACED ( 12420 10800 ) N ;
    - u_logic_374 NAND2x1_ASAP7_75t_R + PLACED ( 16200 10800 ) N ;
    - u_logic_375 NAND2x1_ASAP7_75t_R + PLACED ( 19980 10800 ) N ;
    - u_logic_376 NAND2x1_ASAP7_75t_R + PLACED ( 23760 10800 ) N ;
    - u_logic_377 NAND2x1_ASAP7_75t_R + PLACED ( 27540 10800 ) N ;
    - u_logic_378 NAND2x1_ASAP7_75t_R + PLACED ( 31320 10800 ) N ;
    - u_logic_379 NAND2x1_ASAP7_75t_R + PLACED ( 35100 10800 ) N ;
    - u_logic_380 NAND2x1_ASAP7_75t_R + PLACED ( 1080 11070 ) FS ;
    - u_logic_381 NAND2x1_ASAP7_75t_R + PLACED ( 4860 11070 ) FS ;
    - u_logic_382 NAND2x1_ASAP7_75t_R + PLACED ( 8640 11070 ) FS ;
    - u_logic_383 NAND2x1_ASAP7_75t_R + PLACED ( 12420 11070 ) FS ;
    - u_logic_384 NAND2x1_ASAP7_75t_R + PLACED ( 16200 11070 ) FS ;
    - u_logic_385 NAND2x1_ASAP7_75t_R + PLACED ( 19980 11070 ) FS ;
    - u_logic_386 NAND2x1_ASAP7_75t_R + PLACED ( 23760 11070 ) FS ;
    - u_logic_387 NAND2x1_ASAP7_75t_R + PLACED ( 27540 11070 ) FS ;
    - u_logic_388 NAND2x1_ASAP7_75t_R + PLACED ( 31320 11070 ) FS ;
    - u_logic_389 NAND2x1_ASAP7_75t_R + PLACED ( 35100 11070 ) FS ;
    - u_logic_390 NAND2x1_ASAP7_75t_R + PLACED ( 1080 11340 ) N ;
    - u_logic_391 NAND2x1_ASAP7_75t_R + PLACED ( 4860 11340 ) N ;
    - u_logic_392 NAND2x1_ASAP7_75t_R + PLACED ( 8640 11340 ) N ;
    - u_logic_393 NAND2x1_ASAP7_75t_R + PLACED ( 12420 11340 ) N ;
    - u_logic_394 NAND2x1_ASAP7_75t_R + PLACED ( 16200 11340 ) N ;
    - u_logic_395 NAND2x1_ASAP7_75t_R + PLACED ( 19980 11340 ) N ;
    - u_logic_396 NAND2x1_ASAP7_75t_R + PLACED ( 23760 11340 ) N ;
    - u_logic_397 NAND2x1_ASAP7_75t_R + PLACED ( 27540 11340 ) N ;
    - u_logic_398 NAND2x1_ASAP7_75t_R + PLACED ( 31320 11340 ) N ;
    - u_logic_399 NAND2x1_ASAP7_75t_R + PLACED ( 35100 11340 ) N ;
    - u_logic_400 NAND2x1_ASAP7_75t_R + PLACED ( 1080 11610 ) FS ;
    - u_logic_401 NAND2x1_ASAP7_75t_R + PLACED ( 4860 11610 ) FS ;
    - u_logic_402 NAND2x1_ASAP7_75t_R + PLACED ( 8640 11610 ) FS ;
    - u_logic_403 NAND2x1_ASAP7_75t_R + PLACED ( 12420 11610 ) FS ;
    - u_logic_404 NAND2x1_ASAP7_75t_R + PLACED ( 16200 11610 ) FS ;
    - u_logic_405 NAND2x1_ASAP7_75t_R + PLACED ( 19980 11610 ) FS ;
    - u_logic_406 NAND2x1_ASAP7_75t_R + PLACED ( 23760 11610 ) FS ;
    - u_logic_407 NAND2x1_ASAP7_75t_R + PLACED ( 27540 11610 ) FS ;
    - u_logic_408 NAND2x1_ASAP7_75t_R + PLACED ( 31320 11610 ) FS ;
    - u_logic_409 NAND2x1_ASAP7_75t_R + PLACED ( 35100 11610 ) FS ;
    - u_logic_410 NAND2x1_ASAP7_75t_R + PLACED ( 1080 11880 ) N ;
    - u_logic_411 NAND2x1_ASAP7_75t_R + PLACED ( 4860 11880 ) N ;
    - u_logic_412 NAND2x1_ASAP7_75t_R + PLACED ( 8640 11880 ) N ;
    - u_logic_413 NAND2x1_ASAP7_75t_R + PLACED ( 12420 11880 ) N ;
    - u_logic_414 NAND2x1_ASAP7_75t_R + PLACED ( 16200 11880 ) N ;
    - u_logic_415 NAND2x1_ASAP7_75t_R + PLACED ( 19980 11880 ) N ;
    - u_logic_416 NAND2x1_ASAP7_75t_R + PLACED ( 23760 11880 ) N ;
    - u_logic_417 NAND2x1_ASAP7_75t_R + PLACED ( 27540 11880 ) N ;
    - u_logic_418 NAND2x1_ASAP7_75t_R + PLACED ( 31320 11880 ) N ;
    - u_logic_419 NAND2x1_ASAP7_75t_R + PLACED ( 35100 11880 ) N ;
    - u_logic_420 NAND2x1_ASAP7_75t_R + PLACED ( 1080 12150 ) FS ;
    - u_logic_421 NAND2x1_ASAP7_75t_R + PLACED ( 4860 12150 ) FS ;
    - u_logic_422 NAND2x1_ASAP7_75t_R + PLACED ( 8640 12150 ) FS ;
    - u_logic_423 NAND2x1_ASAP7_75t_R + PLACED ( 12420 12150 ) FS ;
    - u_logic_424 NAND2x1_ASAP7_75t_R + PLACED ( 16200 12150 ) FS ;
    - u_logic_425 NAND2x1_ASAP7_75t_R + PLACED ( 19980 12150 ) FS ;
    - u_logic_426 NAND2x1_ASAP7_75t_R + PLACED ( 23760 12150 ) FS ;
    - u_logic_427 NAND2x1_ASAP7_75t_R + PLACED ( 27540 12150 ) FS ;
    - u_logic_428 NAND2x1_ASAP7_75t_R + PLACED ( 31320 12150 ) FS ;
    - u_logic_429 NAND2x1_ASAP7_75t_R + PLACED ( 35100 12150 ) FS ;
    - u_logic_430 NAND2x1_ASAP7_75t_R + PLACED ( 1080 12420 ) N ;
    - u_logic_431 NAND2x1_ASAP7_75t_R + PLACED ( 4860 12420 ) N ;
    - u_logic_432 NAND2x1_ASAP7_75t_R + PLACED ( 8640 12420 ) N ;
    - u_logic_433 NAND2x1_ASAP7_75t_R + PLACED ( 12420 12420 ) N ;
    - u_logic_434 NAND2x1_ASAP7_75t_R + PLACED ( 16200 12420 ) N ;
    - u_logic_435 NAND2x1_ASAP7_75t_R + PLACED ( 19980 12420 ) N ;
    - u_logic_436 NAND2x1_ASAP7_75t_R + PLACED ( 23760 12420 ) N ;
    - u_logic_437 NAND2x1_ASAP7_75t_R + PLACED ( 27540 12420 ) N ;
    - u_logic_438 NAND2x1_ASAP7_75t_R + PLACED ( 31320 12420 ) N ;
    - u_logic_439 NAND2x1_ASAP7_75t_R + PLACED ( 35100 12420 ) N ;
    - u_logic_440 NAND2x1_ASAP7_75t_R + PLACED ( 1080 12690 ) FS ;
    - u_logic_441 NAND2x1_ASAP7_75t_R + PLACED ( 4860 12690 ) FS ;
    - u_logic_442 NAND2x1_ASAP7_75t_R + PLACED ( 8640 12690 ) FS ;
    - u_logic_443 NAND2x1_ASAP7_75t_R + PLACED ( 12420 12690 ) FS ;
    - u_logic_444 NAND2x1_ASAP7_75t_R + PLACED ( 16200 12690 ) FS ;
    - u_logic_445 NAND2x1_ASAP7_75t_R + PLACED ( 19980 12690 ) FS ;
    - u_logic_446 NAND2x1_ASAP7_75t_R + PLACED ( 23760 12690 ) FS ;
    - u_logic_447 NAND2x1_ASAP7_75t_R + PLACED ( 27540 12690 ) FS ;
    - u_logic_448 NAND2x1_ASAP7_75t_R + PLACED ( 31320 12690 ) FS ;
    - u_logic_449 NAND2x1_ASAP7_75t_R + PLACED ( 35100 12690 ) FS ;
    - u_logic_450 NAND2x1_ASAP7_75t_R + PLACED ( 1080 12960 ) N ;
    - u_logic_451 NAND2x1_ASAP7_75t_R + PLACED ( 4860 12960 ) N ;
    - u_logic_452 NAND2x1_ASAP7_75t_R + PLACED ( 8640 12960 ) N ;
    - u_logic_453 NAND2x1_ASAP7_75t_R + PLACED ( 12420 12960 ) N ;
    - u_logic_454 NAND2x1_ASAP7_75t_R + PLACED ( 16200 12960 ) N ;
    - u_logic_455 NAND2x1_ASAP7_75t_R + PLACED ( 19980 12960 ) N ;
    - u_logic_456 NAND2x1_ASAP7_75t_R + PLACED ( 23760 12960 ) N ;
    - u_logic_457 NAND2x1_ASAP7_75t_R + PLACED ( 27540 12960 ) N ;
    - u_logic_458 NAND2x1_ASAP7_75t_R + PLACED ( 31320 12960 ) N ;
    - u_logic_459 NAND2x1_ASAP7_75t_R + PLACED ( 35100 12960 ) N ;
    - u_logic_460 NAND2x1_ASAP7_75t_R + PLACED ( 1080 13230 ) FS ;
    - u_logic_461 NAND2x1_ASAP7_75t_R + PLACED ( 4860 13230 ) FS ;
    - u_logic_462 NAND2x1_ASAP7_75t_R + PLACED ( 8640 13230 ) FS ;
    - u_logic_463 NAND2x1_ASAP7_75t_R + PLACED ( 12420 13230 ) FS ;
    - u_logic_464 NAND2x1_ASAP7_75t_R + PLACED ( 16200 13230 ) FS ;
    - u_logic_465 NAND2x1_ASAP7_75t_R + PLACED ( 19980 13230 ) FS ;
    - u_logic_466 NAND2x1_ASAP7_75t_R + PLACED ( 23760 13230 ) FS ;
    - u_logic_467 NAND2x1_ASAP7_75t_R + PLACED ( 27540 13230 ) FS ;
    - u_logic_468 NAND2x1_ASAP7_75t_R + PLACED ( 31320 13230 ) FS ;
    - u_logic_469 NAND2x1_ASAP7_75t_R + PLACED ( 35100 13230 ) FS ;
    - u_logic_470 NAND2x1_ASAP7_75t_R + PLACED ( 1080 13500 ) N ;
    - u_logic_471 NAND2x1_ASAP7_75t_R + PLACED ( 4860 13500 ) N ;
    - u_logic_472 NAND2x1_ASAP7_75t_R + PLACED ( 8640 13500 ) N ;
    - u_logic_473 NAND2x1_ASAP7_75t_R + PLACED ( 12420 13500 ) N ;
    - u_logic_474 NAND2x1_ASAP7_75t_R + PLACED ( 16200 13500 ) N ;
    - u_logic_475 NAND2x1_ASAP7_75t_R + PLACED ( 19980 13500 ) N ;
    - u_logic_476 NAND2x1_ASAP7_75t_R + PLACED ( 23760 13500 ) N ;
    - u_logic_477 NAND2x1_ASAP7_75t_R + PLACED ( 27540 13500 ) N ;
    - u_logic_478 NAND2x1_ASAP7_75t_R + PLACED ( 31320 13500 ) N ;
    - u_logic_479 NAND2x1_ASAP7_75t_R + PLACED ( 35100 13500 ) N ;
    - u_logic_480 NAND2x1_ASAP7_75t_R + PLACED ( 1080 13770 ) FS ;
    - u_logic_481 NAND2x1_ASAP7_75t_R + PLACED ( 4860 13770 ) FS ;
    - u_logic_482 NAND2x1_ASAP7_75t_R + PLACED ( 8640 13770 ) FS ;
    - u_logic_483 NAND2x1_ASAP7_75t_R + PLACED ( 12420 13770 ) FS ;
    - u_logic_484 NAND2x1_ASAP7_75t_R + PLACED ( 16200 13770 ) FS ;
    - u_logic_485 NAND2x1_ASAP7_75t_R + PLACED ( 19980 13770 ) FS ;
    - u_logic_486 NAND2x1_ASAP7_75t_R + PLACED ( 23760 13770 ) FS ;
    - u_logic_487 NAND2x1_ASAP7_75t_R + PLACED ( 27540 13770 ) FS ;
    - u_logic_488 NAND2x1_ASAP7_75t_R + PLACED ( 31320 13770 ) FS ;
    - u_logic_489 NAND2x1_ASAP7_75t_R + PLACED ( 35100 13770 ) FS ;
    - u_logic_490 NAND2x1_ASAP7_75t_R + PLACED ( 1080 14040 ) N ;
    - u_logic_491 NAND2x1_ASAP7_75t_R + PLACED ( 4860 14040 ) N ;
    - u_logic_492 NAND2x1_ASAP7_75t_R + PLACED ( 8640 14040 ) N ;
    - u_logic_493 NAND2x1_ASAP7_75t_R + PLACED ( 12420 14040 ) N ;
    - u_logic_494 NAND2x1_ASAP7_75t_R + PLACED ( 16200 14040 ) N ;
    - u_logic_495 NAND2x1_ASAP7_75t_R + PLACED ( 19980 14040 ) N ;
    - u_logic_496 NAND2x1_ASAP7_75t_R + PLACED ( 23760 14040 ) N ;
    - u_logic_497 NAND2x1_ASAP7_75t_R + PLACED ( 27540 14040 ) N ;
    - u_logic_498 NAND2x1_ASAP7_75t_R + PLACED ( 31320 14040 ) N ;
    - u_logic_499 NAND2x1_ASAP7_75t_R + PLACED ( 35100 14040 ) N ;
    - u_logic_500 NAND2x1_ASAP7_75t_R + PLACED ( 1080 14310 ) FS ;
    - u_logic_501 NAND2x1_ASAP7_75t_R + PLACED ( 4860 14310 ) FS ;
    - u_logic_502 NAND2x1_ASAP7_75t_R + PLACED ( 8640 14310 ) FS ;
    - u_logic_503 NAND2x1_ASAP7_75t_R + PLACED ( 12420 14310 ) FS ;
    - u_logic_504 NAND2x1_ASAP7_75t_R + PLACED ( 16200 14310 ) FS ;
    - u_logic_505 NAND2x1_ASAP7_75t_R + PLACED ( 19980 14310 ) FS ;
    - u_logic_506 NAND2x1_ASAP7_75t_R + PLACED ( 23760 14310 ) FS ;
    - u_logic_507 NAND2x1_ASAP7_75t_R + PLACED ( 27540 14310 ) FS ;
    - u_logic_508 NAND2x1_ASAP7_75t_R + PLACED ( 31320 14310 ) FS ;
    - u_logic_509 NAND2x1_ASAP7_75t_R + PLACED ( 35100 14310 ) FS ;
    - u_logic_510 NAND2x1_ASAP7_75t_R + PLACED ( 1080 14580 ) N ;
    - u_logic_511 NAND2x1_ASAP7_75t_R + PLACED ( 4860 14580 ) N ;
    - u_logic_512 NAND2x1_ASAP7_75t_R + PLACED ( 8640 14580 ) N ;
    - u_logic_513 NAND2x1_ASAP7_75t_R + PLACED ( 12420 14580 ) N ;
    - u_logic_514 NAND2x1_ASAP7_75t_R + PLACED ( 16200 14580 ) N ;
    - u_logic_515 NAND2x1_ASAP7_75t_R + PLACED ( 19980 14580 ) N ;
    - u_logic_516 NAND2x1_ASAP7_75t_R + PLACED ( 23760 14580 ) N ;
    - u_logic_517 NAND2x1_ASAP7_75t_R + PLACED ( 27540 14580 ) N ;
    - u_logic_518 NAND2x1_ASAP7_75t_R + PLACED ( 31320 14580 ) N ;
    - u_logic_519 NAND2x1_ASAP7_75t_R + PLACED ( 35100 14580 ) N ;
    - u_logic_520 NAND2x1_ASAP7_75t_R + PLACED ( 1080 14850 ) FS ;
    - u_logic_521 NAND2x1_ASAP7_75t_R + PLACED ( 4860 14850 ) FS ;
    - u_logic_522 NAND2x1_ASAP7_75t_R + PLACED ( 8640 14850 ) FS ;
    - u_logic_523 NAND2x1_ASAP7_75t_R + PLACED ( 12420 14850 ) FS ;
    - u_logic_524 NAND2x1_ASAP7_75t_R + PLACED ( 16200 14850 ) FS ;
    - u_logic_525 NAND2x1_ASAP7_75t_R + PLACED ( 19980 14850 ) FS ;
    - u_logic_526 NAND2x1_ASAP7_75t_R + PLACED ( 23760 14850 ) FS ;
    - u_logic_527 NAND2x1_ASAP7_75t_R + PLACED ( 27540 14850 ) FS ;
    - u_logic_528 NAND2x1_ASAP7_75t_R + PLACED ( 31320 14850 ) FS ;
    - u_logic_529 NAND2x1_ASAP7_75t_R + PLACED ( 35100 14850 ) FS ;
    - u_logic_530 NAND2x1_ASAP7_75t_R + PLACED ( 1080 15120 ) N ;
    - u_logic_531 NAND2x1_ASAP7_75t_R + PLACED ( 4860 15120 ) N ;
    - u_logic_532 NAND2x1_ASAP7_75t_R + PLACED ( 8640 15120 ) N ;
    - u_logic_533 NAND2x1_ASAP7_75t_R + PLACED ( 12420 15120 ) N ;
    - u_logic_534 NAND2x1_ASAP7_75t_R + PLACED ( 16200 15120 ) N ;
    - u_logic_535 NAND2x1_ASAP7_75t_R + PLACED ( 19980 15120 ) N ;
    - u_logic_536 NAND2x1_ASAP7_75t_R + PLACED ( 23760 15120 ) N ;
    - u_logic_537 NAND2x1_ASAP7_75t_R + PLACED ( 27540 15120 ) N ;
    - u_logic_538 NAND2x1_ASAP7_75t_R + PLACED ( 31320 15120 ) N ;
    - u_logic_539 NAND2x1_ASAP7_75t_R + PLACED ( 35100 15120 ) N ;
    - u_logic_540 NAND2x1_ASAP7_75t_R + PLACED ( 1080 15390 ) FS ;
    - u_logic_541 NAND2x1_ASAP7_75t_R + PLACED ( 4860 15390 ) FS ;
    - u_logic_542 NAND2x1_ASAP7_75t_R + PLACED ( 8640 15390 ) FS ;
    - u_logic_543 NAND2x1_ASAP7_75t_R + PLACED ( 12420 15390 ) FS ;
    - u_logic_544 NAND2x1_ASAP7_75t_R + PLACED ( 16200 15390 ) FS ;
    - u_logic_545 NAND2x1_ASAP7_75t_R + PLACED ( 19980 15390 ) FS ;
    - u_logic_546 NAND2x1_ASAP7_75t_R + PLACED ( 23760 15390 ) FS ;
    - u_logic_547 NAND2x1_ASAP7_75t_R + PLACED ( 27540 15390 ) FS ;
    - u_logic_548 NAND2x1_ASAP7_75t_R + PLACED ( 31320 15390 ) FS ;
    - u_logic_549 NAND2x1_ASAP7_75t_R + PLACED ( 35100 15390 ) FS ;
    - u_logic_550 NAND2x1_ASAP7_75t_R + PLACED ( 1080 15660 ) N ;
    - u_logic_551 NAND2x1_ASAP7_75t_R + PLACED ( 4860 15660 ) N ;
    - u_logic_552 NAND2x1_ASAP7_75t_R + PLACED ( 8640 15660 ) N ;
    - u_logic_553 NAND2x1_ASAP7_75t_R + PLACED ( 12420 15660 ) N ;
    - u_logic_554 NAND2x1_ASAP7_75t_R + PLACED ( 16200 15660 ) N ;
    - u_logic_555 NAND2x1_ASAP7_75t_R + PLACED ( 19980 15660 ) N ;
    - u_logic_556 NAND2x1_ASAP7_75t_R + PLACED ( 23760 15660 ) N ;
    - u_logic_557 NAND2x1_ASAP7_75t_R + PLACED ( 27540 15660 ) N ;
    - u_logic_558 NAND2x1_ASAP7_75t_R + PLACED ( 31320 15660 ) N ;
    - u_logic_559 NAND2x1_ASAP7_75t_R + PLACED ( 35100 15660 ) N ;
    - u_logic_560 NAND2x1_ASAP7_75t_R + PLACED ( 1080 15930 ) FS ;
    - u_logic_561 NAND2x1_ASAP7_75t_R + PLACED ( 4860 15930 ) FS ;
    - u_logic_562 NAND2x1_ASAP7_75t_R + PLACED ( 8640 15930 ) FS ;
    - u_logic_563 NAND2x1_ASAP7_75t_R + PLACED ( 12420 15930 ) FS ;
    - u_logic_564 NAND2x1_ASAP7_75t_R + PLACED ( 16200 15930 ) FS ;
    - u_logic_565 NAND2x1_ASAP7_75t_R + PLACED ( 19980 15930 ) FS ;
    - u_logic_566 NAND2x1_ASAP7_75t_R + PLACED ( 23760 15930 ) FS ;
    - u_logic_567 NAND2x1_ASAP7_75t_R + PLACED ( 27540 15930 ) FS ;
    - u_logic_568 NAND2x1_ASAP7_75t_R + PLACED ( 31320 15930 ) FS ;
    - u_logic_569 NAND2x1_ASAP7_75t_R + PLACED ( 35100 15930 ) FS ;
    - u_logic_570 NAND2x1_ASAP7_75t_R + PLACED ( 1080 16200 ) N ;
    - u_logic_571 NAND2x1_ASAP7_75t_R + PLACED ( 4860 16200 ) N ;
    - u_logic_572 NAND2x1_ASAP7_75t_R + PLACED ( 8640 16200 ) N ;
    - u_logic_573 NAND2x1_ASAP7_75t_R + PLACED ( 12420 16200 ) N ;
    - u_logic_574 NAND2x1_ASAP7_75t_R + PLACED ( 16200 16200 ) N ;
    - u_logic_575 NAND2x1_ASAP7_75t_R + PLACED ( 19980 16200 ) N ;
    - u_logic_576 NAND2x1_ASAP7_75t_R + PLACED ( 23760 16200 ) N ;
    - u_logic_577 NAND2x1_ASAP7_75t_R + PLACED ( 27540 16200 ) N ;
    - u_logic_578 NAND2x1_ASAP7_75t_R + PLACED ( 31320 16200 ) N ;
    - u_logic_579 NAND2x1_ASAP7_75t_R + PLACED ( 35100 16200 ) N ;
    - u_logic_580 NAND2x1_ASAP7_75t_R + PLACED ( 1080 16470 ) FS ;
    - u_logic_581 NAND2x1_ASAP7_75t_R + PLACED ( 4860 16470 ) FS ;
    - u_logic_582 NAND2x1_ASAP7_75t_R + PLACED ( 8640 16470 ) FS ;
    - u_logic_583 NAND2x1_ASAP7_75t_R + PLACED ( 12420 16470 ) FS ;
    - u_logic_584 NAND2x1_ASAP7_75t_R + PLACED ( 16200 16470 ) FS ;
    - u_logic_585 NAND2x1_ASAP7_75t_R + PLACED ( 19980 16470 ) FS ;
    - u_logic_586 NAND2x1_ASAP7_75t_R + PLACED ( 23760 16470 ) FS ;
    - u_logic_587 NAND2x1_ASAP7_75t_R + PLACED ( 27540 16470 ) FS ;
    - u_logic_588 NAND2x1_ASAP7_75t_R + PLACED ( 31320 16470 ) FS ;
    - u_logic_589 NAND2x1_ASAP7_75t_R + PLACED ( 35100 16470 ) FS ;
    - u_logic_590 NAND2x1_ASAP7_75t_R + PLACED ( 1080 16740 ) N ;
    - u_logic_591 NAND2x1_ASAP7_75t_R + PLACED ( 4860 16740 ) N ;
    - u_logic_592 NAND2x1_ASAP7_75t_R + PLACED ( 8640 16740 ) N ;
    - u_logic_593 NAND2x1_ASAP7_75t_R + PLACED ( 12420 16740 ) N ;
    - u_logic_594 NAND2x1_ASAP7_75t_R + PLACED ( 16200 16740 ) N ;
    - u_logic_595 NAND2x1_ASAP7_75t_R + PLACED ( 19980 16740 ) N ;
    - u_logic_596 NAND2x1_ASAP7_75t_R + PLACED ( 23760 16740 ) N ;
    - u_logic_597 NAND2x1_ASAP7_75t_R + PLACED ( 27540 16740 ) N ;
    - u_logic_598 NAND2x1_ASAP7_75t_R + PLACED ( 31320 16740 ) N ;
    - u_logic_599 NAND2x1_ASAP7_75t_R + PLACED ( 35100 16740 ) N ;
END COMPONENTS
NETS 2 ;
    - spare_0_0_lo ( spare_0_0_tielo_0 L ) ( spare_0_0_inv_0 A ) ( spare_0_0_inv_1 A ) ( spare_0_0_nand2_0 A ) ( spare_0_0_nand2_0 B ) ( spare_0_0_nand2_1 A ) ( spare_0_0_nand2_1 B ) ( spare_0_0_aoi21_0 A1 ) ( spare_0_0_aoi21_0 A2 ) ( spare_0_0_aoi21_0 B ) ( spare_0_0_buf_0 A ) ( spare_0_0_oai21_0 A1 ) ( spare_0_0_oai21_0 A2 ) ( spare_0_0_oai21_0 B ) ( spare_0_0_nor2_0 A ) ( spare_0_0_nor2_0 B ) ( spare_0_0_nor2_1 A ) ( spare_0_0_nor2_1 B ) ( spare_0_0_flop_0 CLK ) ( spare_0_0_flop_0 D ) ( spare_0_0_flop_0 SE ) ( spare_0_0_flop_0 SI ) + USE SIGNAL ;
    - spare_0_0_hi ( spare_0_0_tiehi_0 H ) + USE SIGNAL ;
END NETS
END DESIGN
