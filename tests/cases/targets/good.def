VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 862400 1116200 ) ;
ROW ROW_0_0 CoreSite 10000 10000 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_1_0 CoreSite 10000 13780 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_2_0 CoreSite 10000 17560 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_3_0 CoreSite 10000 21340 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_4_0 CoreSite 10000 25120 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_5_0 CoreSite 10000 28900 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_6_0 CoreSite 10000 32680 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_7_0 CoreSite 10000 36460 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_8_0 CoreSite 10000 40240 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_9_0 CoreSite 10000 44020 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_10_0 CoreSite 10000 47800 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_11_0 CoreSite 10000 51580 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_12_0 CoreSite 10000 55360 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_13_0 CoreSite 10000 59140 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_14_0 CoreSite 10000 62920 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_15_0 CoreSite 10000 66700 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_16_0 CoreSite 10000 70480 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_17_0 CoreSite 10000 74260 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_18_0 CoreSite 10000 78040 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_19_0 CoreSite 10000 81820 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_20_0 CoreSite 10000 85600 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_21_0 CoreSite 10000 89380 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_22_0 CoreSite 10000 93160 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_23_0 CoreSite 10000 96940 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_24_0 CoreSite 10000 100720 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_25_0 CoreSite 10000 104500 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_26_0 CoreSite 10000 108280 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_27_0 CoreSite 10000 112060 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_28_0 CoreSite 10000 115840 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_29_0 CoreSite 10000 119620 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_30_0 CoreSite 10000 123400 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_31_0 CoreSite 10000 127180 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_32_0 CoreSite 10000 130960 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_33_0 CoreSite 10000 134740 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_34_0 CoreSite 10000 138520 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_35_0 CoreSite 10000 142300 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_36_0 CoreSite 10000 146080 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_37_0 CoreSite 10000 149860 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_37_1 CoreSite 450640 149860 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_38_0 CoreSite 10000 153640 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_38_1 CoreSite 450640 153640 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_39_0 CoreSite 10000 157420 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_39_1 CoreSite 450640 157420 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_40_0 CoreSite 10000 161200 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_40_1 CoreSite 450640 161200 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_41_0 CoreSite 10000 164980 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_41_1 CoreSite 450640 164980 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_42_0 CoreSite 10000 168760 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_42_1 CoreSite 450640 168760 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_43_0 CoreSite 10000 172540 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_43_1 CoreSite 450640 172540 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_44_0 CoreSite 10000 176320 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_44_1 CoreSite 450640 176320 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_45_0 CoreSite 10000 180100 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_45_1 CoreSite 450640 180100 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_46_0 CoreSite 10000 183880 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_46_1 CoreSite 450640 183880 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_47_0 CoreSite 10000 187660 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_47_1 CoreSite 450640 187660 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_48_0 CoreSite 10000 191440 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_48_1 CoreSite 450640 191440 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_49_0 CoreSite 10000 195220 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_49_1 CoreSite 450640 195220 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_50_0 CoreSite 10000 199000 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_50_1 CoreSite 450640 199000 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_51_0 CoreSite 10000 202780 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_51_1 CoreSite 450640 202780 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_52_0 CoreSite 10000 206560 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_52_1 CoreSite 450640 206560 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_53_0 CoreSite 10000 210340 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_53_1 CoreSite 450640 210340 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_54_0 CoreSite 10000 214120 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_54_1 CoreSite 450640 214120 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_55_0 CoreSite 10000 217900 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_55_1 CoreSite 450640 217900 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_56_0 CoreSite 10000 221680 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_56_1 CoreSite 450640 221680 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_57_0 CoreSite 10000 225460 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_57_1 CoreSite 450640 225460 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_58_0 CoreSite 10000 229240 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_58_1 CoreSite 450640 229240 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_59_0 CoreSite 10000 233020 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_59_1 CoreSite 450640 233020 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_60_0 CoreSite 10000 236800 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_60_1 CoreSite 450640 236800 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_61_0 CoreSite 10000 240580 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_61_1 CoreSite 450640 240580 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_62_0 CoreSite 10000 244360 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_62_1 CoreSite 450640 244360 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_63_0 CoreSite 10000 248140 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_63_1 CoreSite 450640 248140 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_64_0 CoreSite 10000 251920 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_64_1 CoreSite 450640 251920 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_65_0 CoreSite 10000 255700 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_65_1 CoreSite 450640 255700 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_66_0 CoreSite 10000 259480 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_66_1 CoreSite 450640 259480 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_67_0 CoreSite 10000 263260 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_67_1 CoreSite 450640 263260 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_68_0 CoreSite 10000 267040 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_68_1 CoreSite 450640 267040 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_69_0 CoreSite 10000 270820 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_69_1 CoreSite 450640 270820 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_70_0 CoreSite 10000 274600 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_70_1 CoreSite 450640 274600 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_71_0 CoreSite 10000 278380 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_71_1 CoreSite 450640 278380 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_72_0 CoreSite 10000 282160 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_72_1 CoreSite 450640 282160 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_73_0 CoreSite 10000 285940 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_73_1 CoreSite 450640 285940 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_74_0 CoreSite 10000 289720 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_74_1 CoreSite 450640 289720 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_75_0 CoreSite 10000 293500 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_75_1 CoreSite 450640 293500 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_76_0 CoreSite 10000 297280 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_76_1 CoreSite 450640 297280 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_77_0 CoreSite 10000 301060 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_77_1 CoreSite 450640 301060 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_78_0 CoreSite 10000 304840 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_78_1 CoreSite 450640 304840 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_79_0 CoreSite 10000 308620 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_79_1 CoreSite 450640 308620 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_80_0 CoreSite 10000 312400 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_80_1 CoreSite 450640 312400 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_81_0 CoreSite 10000 316180 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_81_1 CoreSite 450640 316180 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_82_0 CoreSite 10000 319960 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_82_1 CoreSite 450640 319960 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_83_0 CoreSite 10000 323740 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_83_1 CoreSite 450640 323740 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_84_0 CoreSite 10000 327520 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_84_1 CoreSite 450640 327520 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_85_0 CoreSite 10000 331300 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_85_1 CoreSite 450640 331300 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_86_0 CoreSite 10000 335080 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_86_1 CoreSite 450640 335080 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_87_0 CoreSite 10000 338860 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_87_1 CoreSite 450640 338860 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_88_0 CoreSite 10000 342640 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_88_1 CoreSite 450640 342640 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_89_0 CoreSite 10000 346420 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_89_1 CoreSite 450640 346420 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_90_0 CoreSite 10000 350200 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_90_1 CoreSite 450640 350200 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_91_0 CoreSite 10000 353980 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_91_1 CoreSite 450640 353980 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_92_0 CoreSite 10000 357760 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_92_1 CoreSite 450640 357760 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_93_0 CoreSite 10000 361540 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_93_1 CoreSite 450640 361540 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_94_0 CoreSite 10000 365320 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_94_1 CoreSite 450640 365320 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_95_0 CoreSite 10000 369100 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_95_1 CoreSite 450640 369100 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_96_0 CoreSite 10000 372880 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_96_1 CoreSite 450640 372880 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_97_0 CoreSite 10000 376660 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_97_1 CoreSite 450640 376660 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_98_0 CoreSite 10000 380440 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_98_1 CoreSite 450640 380440 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_99_0 CoreSite 10000 384220 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_99_1 CoreSite 450640 384220 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_100_0 CoreSite 10000 388000 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_100_1 CoreSite 450640 388000 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_101_0 CoreSite 10000 391780 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_101_1 CoreSite 450640 391780 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_102_0 CoreSite 10000 395560 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_102_1 CoreSite 450640 395560 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_103_0 CoreSite 10000 399340 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_103_1 CoreSite 450640 399340 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_104_0 CoreSite 10000 403120 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_104_1 CoreSite 450640 403120 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_105_0 CoreSite 10000 406900 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_105_1 CoreSite 450640 406900 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_106_0 CoreSite 10000 410680 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_106_1 CoreSite 450640 410680 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_107_0 CoreSite 10000 414460 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_107_1 CoreSite 450640 414460 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_108_0 CoreSite 10000 418240 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_108_1 CoreSite 450640 418240 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_109_0 CoreSite 10000 422020 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_109_1 CoreSite 450640 422020 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_110_0 CoreSite 10000 425800 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_110_1 CoreSite 450640 425800 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_111_0 CoreSite 10000 429580 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_111_1 CoreSite 450640 429580 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_112_0 CoreSite 10000 433360 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_112_1 CoreSite 450640 433360 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_113_0 CoreSite 10000 437140 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_113_1 CoreSite 450640 437140 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_114_0 CoreSite 10000 440920 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_114_1 CoreSite 450640 440920 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_115_0 CoreSite 10000 444700 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_115_1 CoreSite 450640 444700 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_116_0 CoreSite 10000 448480 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_116_1 CoreSite 450640 448480 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_117_0 CoreSite 10000 452260 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_117_1 CoreSite 450640 452260 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_118_0 CoreSite 10000 456040 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_118_1 CoreSite 450640 456040 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_119_0 CoreSite 10000 459820 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_119_1 CoreSite 450640 459820 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_120_0 CoreSite 10000 463600 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_120_1 CoreSite 450640 463600 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_121_0 CoreSite 10000 467380 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_121_1 CoreSite 450640 467380 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_122_0 CoreSite 10000 471160 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_122_1 CoreSite 450640 471160 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_123_0 CoreSite 10000 474940 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_123_1 CoreSite 450640 474940 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_124_0 CoreSite 10000 478720 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_124_1 CoreSite 450640 478720 N DO 837 BY 1 STEP 480 0 ;
ROW ROW_125_0 CoreSite 10000 482500 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_125_1 CoreSite 450640 482500 FS DO 837 BY 1 STEP 480 0 ;
ROW ROW_126_0 CoreSite 10000 486280 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_127_0 CoreSite 10000 490060 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_128_0 CoreSite 10000 493840 N DO 32 BY 1 STEP 480 0 ;
ROW ROW_129_0 CoreSite 10000 497620 FS DO 32 BY 1 STEP 480 0 ;
ROW ROW_130_0 CoreSite 10000 501400 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_131_0 CoreSite 10000 505180 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_132_0 CoreSite 10000 508960 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_133_0 CoreSite 10000 512740 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_134_0 CoreSite 10000 516520 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_135_0 CoreSite 10000 520300 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_136_0 CoreSite 10000 524080 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_137_0 CoreSite 10000 527860 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_138_0 CoreSite 10000 531640 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_139_0 CoreSite 10000 535420 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_140_0 CoreSite 10000 539200 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_141_0 CoreSite 10000 542980 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_142_0 CoreSite 10000 546760 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_143_0 CoreSite 10000 550540 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_144_0 CoreSite 10000 554320 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_145_0 CoreSite 10000 558100 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_146_0 CoreSite 10000 561880 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_147_0 CoreSite 10000 565660 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_148_0 CoreSite 10000 569440 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_149_0 CoreSite 10000 573220 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_150_0 CoreSite 10000 577000 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_151_0 CoreSite 10000 580780 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_152_0 CoreSite 10000 584560 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_153_0 CoreSite 10000 588340 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_154_0 CoreSite 10000 592120 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_155_0 CoreSite 10000 595900 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_156_0 CoreSite 10000 599680 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_157_0 CoreSite 10000 603460 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_158_0 CoreSite 10000 607240 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_159_0 CoreSite 10000 611020 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_160_0 CoreSite 10000 614800 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_161_0 CoreSite 10000 618580 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_162_0 CoreSite 10000 622360 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_163_0 CoreSite 10000 626140 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_164_0 CoreSite 10000 629920 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_165_0 CoreSite 10000 633700 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_166_0 CoreSite 10000 637480 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_167_0 CoreSite 10000 641260 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_168_0 CoreSite 10000 645040 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_169_0 CoreSite 10000 648820 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_170_0 CoreSite 10000 652600 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_171_0 CoreSite 10000 656380 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_172_0 CoreSite 10000 660160 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_173_0 CoreSite 10000 663940 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_174_0 CoreSite 10000 667720 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_175_0 CoreSite 10000 671500 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_176_0 CoreSite 10000 675280 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_177_0 CoreSite 10000 679060 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_178_0 CoreSite 10000 682840 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_179_0 CoreSite 10000 686620 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_180_0 CoreSite 10000 690400 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_181_0 CoreSite 10000 694180 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_182_0 CoreSite 10000 697960 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_183_0 CoreSite 10000 701740 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_184_0 CoreSite 10000 705520 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_185_0 CoreSite 10000 709300 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_186_0 CoreSite 10000 713080 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_187_0 CoreSite 10000 716860 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_188_0 CoreSite 10000 720640 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_189_0 CoreSite 10000 724420 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_190_0 CoreSite 10000 728200 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_191_0 CoreSite 10000 731980 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_192_0 CoreSite 10000 735760 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_193_0 CoreSite 10000 739540 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_194_0 CoreSite 10000 743320 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_195_0 CoreSite 10000 747100 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_196_0 CoreSite 10000 750880 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_197_0 CoreSite 10000 754660 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_198_0 CoreSite 10000 758440 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_199_0 CoreSite 10000 762220 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_200_0 CoreSite 10000 766000 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_201_0 CoreSite 10000 769780 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_202_0 CoreSite 10000 773560 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_203_0 CoreSite 10000 777340 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_204_0 CoreSite 10000 781120 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_205_0 CoreSite 10000 784900 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_206_0 CoreSite 10000 788680 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_207_0 CoreSite 10000 792460 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_208_0 CoreSite 10000 796240 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_209_0 CoreSite 10000 800020 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_210_0 CoreSite 10000 803800 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_211_0 CoreSite 10000 807580 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_212_0 CoreSite 10000 811360 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_213_0 CoreSite 10000 815140 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_214_0 CoreSite 10000 818920 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_215_0 CoreSite 10000 822700 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_216_0 CoreSite 10000 826480 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_217_0 CoreSite 10000 830260 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_218_0 CoreSite 10000 834040 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_219_0 CoreSite 10000 837820 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_220_0 CoreSite 10000 841600 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_221_0 CoreSite 10000 845380 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_222_0 CoreSite 10000 849160 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_223_0 CoreSite 10000 852940 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_224_0 CoreSite 10000 856720 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_225_0 CoreSite 10000 860500 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_226_0 CoreSite 10000 864280 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_227_0 CoreSite 10000 868060 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_228_0 CoreSite 10000 871840 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_229_0 CoreSite 10000 875620 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_230_0 CoreSite 10000 879400 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_231_0 CoreSite 10000 883180 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_232_0 CoreSite 10000 886960 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_233_0 CoreSite 10000 890740 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_234_0 CoreSite 10000 894520 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_235_0 CoreSite 10000 898300 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_236_0 CoreSite 10000 902080 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_237_0 CoreSite 10000 905860 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_238_0 CoreSite 10000 909640 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_239_0 CoreSite 10000 913420 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_240_0 CoreSite 10000 917200 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_241_0 CoreSite 10000 920980 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_242_0 CoreSite 10000 924760 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_243_0 CoreSite 10000 928540 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_244_0 CoreSite 10000 932320 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_245_0 CoreSite 10000 936100 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_246_0 CoreSite 10000 939880 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_247_0 CoreSite 10000 943660 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_248_0 CoreSite 10000 947440 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_249_0 CoreSite 10000 951220 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_250_0 CoreSite 10000 955000 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_251_0 CoreSite 10000 958780 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_252_0 CoreSite 10000 962560 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_253_0 CoreSite 10000 966340 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_254_0 CoreSite 10000 970120 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_255_0 CoreSite 10000 973900 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_256_0 CoreSite 10000 977680 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_257_0 CoreSite 10000 981460 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_258_0 CoreSite 10000 985240 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_259_0 CoreSite 10000 989020 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_260_0 CoreSite 10000 992800 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_261_0 CoreSite 10000 996580 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_262_0 CoreSite 10000 1000360 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_263_0 CoreSite 10000 1004140 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_264_0 CoreSite 10000 1007920 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_265_0 CoreSite 10000 1011700 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_266_0 CoreSite 10000 1015480 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_267_0 CoreSite 10000 1019260 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_268_0 CoreSite 10000 1023040 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_269_0 CoreSite 10000 1026820 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_270_0 CoreSite 10000 1030600 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_271_0 CoreSite 10000 1034380 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_272_0 CoreSite 10000 1038160 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_273_0 CoreSite 10000 1041940 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_274_0 CoreSite 10000 1045720 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_275_0 CoreSite 10000 1049500 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_276_0 CoreSite 10000 1053280 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_277_0 CoreSite 10000 1057060 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_278_0 CoreSite 10000 1060840 N DO 317 BY 1 STEP 480 0 ;
ROW ROW_279_0 CoreSite 10000 1064620 FS DO 317 BY 1 STEP 480 0 ;
ROW ROW_280_0 CoreSite 10000 1068400 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_281_0 CoreSite 10000 1072180 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_282_0 CoreSite 10000 1075960 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_283_0 CoreSite 10000 1079740 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_284_0 CoreSite 10000 1083520 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_285_0 CoreSite 10000 1087300 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_286_0 CoreSite 10000 1091080 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_287_0 CoreSite 10000 1094860 FS DO 1755 BY 1 STEP 480 0 ;
ROW ROW_288_0 CoreSite 10000 1098640 N DO 1755 BY 1 STEP 480 0 ;
ROW ROW_289_0 CoreSite 10000 1102420 FS DO 1755 BY 1 STEP 480 0 ;
COMPONENTS 24 ;
    - u_sync.stage1_reg sg13g2_sdfrbpq_1 + PLACED ( 466000 17560 ) N ;
    - u_sync.stage2_reg sg13g2_sdfrbpq_1 + PLACED ( 484240 17560 ) N ;
    - u_core.data_q\[1\] sg13g2_sdfrbpq_1 + PLACED ( 502000 17560 ) N ;
    - u_core.data_q\[2\] sg13g2_sdfrbpq_1 + PLACED ( 520240 17560 ) N ;
    - u_core.data_q\[3\] sg13g2_sdfrbpq_1 + PLACED ( 538000 17560 ) N ;
    - u_core.data_q\[4\] sg13g2_sdfrbpq_1 + PLACED ( 556240 17560 ) N ;
    - u_core.data_q\[5\] sg13g2_sdfrbpq_1 + PLACED ( 574000 17560 ) N ;
    - u_core.data_q\[6\] sg13g2_sdfrbpq_1 + PLACED ( 592240 17560 ) N ;
    - u_core.data_q\[7\] sg13g2_sdfrbpq_1 + PLACED ( 610000 17560 ) N ;
    - u_core.data_q\[8\] sg13g2_sdfrbpq_1 + PLACED ( 628240 17560 ) N ;
    - u_core.data_q\[9\] sg13g2_sdfrbpq_1 + PLACED ( 646000 17560 ) N ;
    - u_core.data_q\[10\] sg13g2_sdfrbpq_1 + PLACED ( 664240 17560 ) N ;
    - u_core.data_q\[11\] sg13g2_sdfrbpq_1 + PLACED ( 682000 17560 ) N ;
    - u_core.data_q\[12\] sg13g2_sdfrbpq_1 + PLACED ( 700240 17560 ) N ;
    - u_core.data_q\[13\] sg13g2_sdfrbpq_1 + PLACED ( 718000 17560 ) N ;
    - u_core.data_q\[14\] sg13g2_sdfrbpq_1 + PLACED ( 736240 17560 ) N ;
    - u_core.data_q\[15\] sg13g2_sdfrbpq_1 + PLACED ( 754000 17560 ) N ;
    - tie_high sg13g2_tiehi + PLACED ( 455920 21340 ) FS ;
    - scan_en_buffer_0 sg13g2_buf_4 + PLACED ( 466000 21340 ) FS ;
    - scan_en_buffer_1 sg13g2_buf_4 + PLACED ( 566320 21340 ) FS ;
    - scan_en_buffer_2 sg13g2_buf_4 + PLACED ( 666160 21340 ) FS ;
    - u_out0_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 166480 493840 ) FS ;
    - u_out1_ram RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 166480 843610 ) N ;
    - u_table RM_IHPSG13_1P_1024x32_c2_bm_bist + FIXED ( 29680 153640 ) N ;
END COMPONENTS
PINS 38 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 20000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 28000 0 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 36000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 44000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 52000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 60000 0 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 68000 0 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 76000 0 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 84000 0 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 92000 0 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 100000 0 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 108000 0 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 116000 0 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 124000 0 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 132000 0 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 140000 0 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 148000 0 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 156000 0 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 164000 0 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 172000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 180000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 188000 0 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 196000 0 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 204000 0 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 212000 0 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 220000 0 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 228000 0 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 236000 0 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 244000 0 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 252000 0 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 260000 0 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 268000 0 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 276000 0 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 284000 0 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 292000 0 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -300 ) ( 150 300 )
        + FIXED ( 300000 0 ) N ;
    - ig0_valid + NET ig0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 0 558100 ) N ;
    - eg0_valid + NET eg0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 862400 558100 ) N ;
END PINS
NETS 56 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage1_reg SCD ) + USE SIGNAL ;
    - u_sync.stage1_reg_q ( u_sync.stage1_reg Q ) ( u_sync.stage2_reg SCD ) ( u_sync.stage2_reg D ) + USE SIGNAL ;
    - scan_out[0] ( u_sync.stage2_reg Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.data_q\[1\] SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_core.data_q\[1\] Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_core.data_q\[2\] SCD ) + USE SIGNAL ;
    - scan_out[2] ( u_core.data_q\[2\] Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core.data_q\[3\] SCD ) + USE SIGNAL ;
    - scan_out[3] ( u_core.data_q\[3\] Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_core.data_q\[4\] SCD ) + USE SIGNAL ;
    - scan_out[4] ( u_core.data_q\[4\] Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_core.data_q\[5\] SCD ) + USE SIGNAL ;
    - scan_out[5] ( u_core.data_q\[5\] Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_core.data_q\[6\] SCD ) + USE SIGNAL ;
    - scan_out[6] ( u_core.data_q\[6\] Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_core.data_q\[7\] SCD ) + USE SIGNAL ;
    - scan_out[7] ( u_core.data_q\[7\] Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_core.data_q\[8\] SCD ) + USE SIGNAL ;
    - scan_out[8] ( u_core.data_q\[8\] Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_core.data_q\[9\] SCD ) + USE SIGNAL ;
    - scan_out[9] ( u_core.data_q\[9\] Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_core.data_q\[10\] SCD ) + USE SIGNAL ;
    - scan_out[10] ( u_core.data_q\[10\] Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_core.data_q\[11\] SCD ) + USE SIGNAL ;
    - scan_out[11] ( u_core.data_q\[11\] Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_core.data_q\[12\] SCD ) + USE SIGNAL ;
    - scan_out[12] ( u_core.data_q\[12\] Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_core.data_q\[13\] SCD ) + USE SIGNAL ;
    - scan_out[13] ( u_core.data_q\[13\] Q ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_core.data_q\[14\] SCD ) + USE SIGNAL ;
    - scan_out[14] ( u_core.data_q\[14\] Q ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_core.data_q\[15\] SCD ) + USE SIGNAL ;
    - scan_out[15] ( u_core.data_q\[15\] Q ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - one ( tie_high L_HI ) ( u_sync.stage1_reg D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_sync.stage1_reg CLK ) ( u_sync.stage2_reg CLK ) ( u_core.data_q\[1\] CLK ) ( u_core.data_q\[2\] CLK ) ( u_core.data_q\[3\] CLK ) ( u_core.data_q\[4\] CLK ) ( u_core.data_q\[5\] CLK ) ( u_core.data_q\[6\] CLK ) ( u_core.data_q\[7\] CLK ) ( u_core.data_q\[8\] CLK ) ( u_core.data_q\[9\] CLK ) ( u_core.data_q\[10\] CLK ) ( u_core.data_q\[11\] CLK ) ( u_core.data_q\[12\] CLK ) ( u_core.data_q\[13\] CLK ) ( u_core.data_q\[14\] CLK ) ( u_core.data_q\[15\] CLK ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_sync.stage1_reg RESET_B ) ( u_sync.stage2_reg RESET_B ) ( u_core.data_q\[1\] RESET_B ) ( u_core.data_q\[2\] RESET_B ) ( u_core.data_q\[3\] RESET_B ) ( u_core.data_q\[4\] RESET_B ) ( u_core.data_q\[5\] RESET_B ) ( u_core.data_q\[6\] RESET_B ) ( u_core.data_q\[7\] RESET_B ) ( u_core.data_q\[8\] RESET_B ) ( u_core.data_q\[9\] RESET_B ) ( u_core.data_q\[10\] RESET_B ) ( u_core.data_q\[11\] RESET_B ) ( u_core.data_q\[12\] RESET_B ) ( u_core.data_q\[13\] RESET_B ) ( u_core.data_q\[14\] RESET_B ) ( u_core.data_q\[15\] RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_en_buffer_0 A ) ( scan_en_buffer_1 A ) ( scan_en_buffer_2 A ) + USE SIGNAL ;
    - scan_en_tree_0 ( scan_en_buffer_0 X ) ( u_sync.stage1_reg SCE ) ( u_sync.stage2_reg SCE ) ( u_core.data_q\[1\] SCE ) ( u_core.data_q\[2\] SCE ) ( u_core.data_q\[3\] SCE ) ( u_core.data_q\[4\] SCE ) + USE SIGNAL ;
    - scan_en_tree_1 ( scan_en_buffer_1 X ) ( u_core.data_q\[5\] SCE ) ( u_core.data_q\[6\] SCE ) ( u_core.data_q\[7\] SCE ) ( u_core.data_q\[8\] SCE ) ( u_core.data_q\[9\] SCE ) ( u_core.data_q\[10\] SCE ) + USE SIGNAL ;
    - scan_en_tree_2 ( scan_en_buffer_2 X ) ( u_core.data_q\[11\] SCE ) ( u_core.data_q\[12\] SCE ) ( u_core.data_q\[13\] SCE ) ( u_core.data_q\[14\] SCE ) ( u_core.data_q\[15\] SCE ) + USE SIGNAL ;
    - data_2 ( PIN ig0_valid ) ( u_core.data_q\[1\] D ) + USE SIGNAL ;
    - data_3 ( u_core.data_q\[2\] D ) + USE SIGNAL ;
    - data_4 ( u_core.data_q\[3\] D ) + USE SIGNAL ;
    - data_5 ( u_core.data_q\[4\] D ) + USE SIGNAL ;
    - data_6 ( u_core.data_q\[5\] D ) + USE SIGNAL ;
    - data_7 ( u_core.data_q\[6\] D ) + USE SIGNAL ;
    - data_8 ( u_core.data_q\[7\] D ) + USE SIGNAL ;
    - data_9 ( u_core.data_q\[8\] D ) + USE SIGNAL ;
    - data_10 ( u_core.data_q\[9\] D ) + USE SIGNAL ;
    - data_11 ( u_core.data_q\[10\] D ) + USE SIGNAL ;
    - data_12 ( u_core.data_q\[11\] D ) + USE SIGNAL ;
    - data_13 ( u_core.data_q\[12\] D ) + USE SIGNAL ;
    - data_14 ( u_core.data_q\[13\] D ) + USE SIGNAL ;
    - data_15 ( u_core.data_q\[14\] D ) + USE SIGNAL ;
    - data_16 ( u_core.data_q\[15\] D ) + USE SIGNAL ;
    - eg0_valid ( PIN eg0_valid ) + USE SIGNAL ;
END NETS
END DESIGN
