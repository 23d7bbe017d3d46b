# Spare coverage bad case
# A patch of logic cells covers more than a fifth of the squares round it, and its only spare cells
# are a flop and two ties, which are no spare gates. The one spare gate stands 45 um away.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_bare ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 40000 ) ;
COMPONENTS 284 ;
- u_patch_0_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 4050 ) N ;
- u_patch_0_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 4050 ) N ;
- u_patch_0_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 4050 ) N ;
- u_patch_0_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 4050 ) N ;
- u_patch_0_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 4050 ) N ;
- u_patch_0_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 4050 ) N ;
- u_patch_0_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 4050 ) N ;
- u_patch_0_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 4050 ) N ;
- u_patch_1_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 4320 ) FS ;
- u_patch_1_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 4320 ) FS ;
- u_patch_1_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 4320 ) FS ;
- u_patch_1_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 4320 ) FS ;
- u_patch_1_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 4320 ) FS ;
- u_patch_1_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 4320 ) FS ;
- u_patch_1_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 4320 ) FS ;
- u_patch_1_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 4320 ) FS ;
- u_patch_2_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 4590 ) N ;
- u_patch_2_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 4590 ) N ;
- u_patch_2_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 4590 ) N ;
- u_patch_2_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 4590 ) N ;
- u_patch_2_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 4590 ) N ;
- u_patch_2_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 4590 ) N ;
- u_patch_2_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 4590 ) N ;
- u_patch_2_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 4590 ) N ;
- u_patch_3_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 4860 ) FS ;
- u_patch_3_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 4860 ) FS ;
- u_patch_3_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 4860 ) FS ;
- u_patch_3_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 4860 ) FS ;
- u_patch_3_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 4860 ) FS ;
- u_patch_3_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 4860 ) FS ;
- u_patch_3_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 4860 ) FS ;
- u_patch_3_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 4860 ) FS ;
- u_patch_4_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 5130 ) N ;
- u_patch_4_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 5130 ) N ;
- u_patch_4_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 5130 ) N ;
- u_patch_4_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 5130 ) N ;
- u_patch_4_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 5130 ) N ;
- u_patch_4_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 5130 ) N ;
- u_patch_4_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 5130 ) N ;
- u_patch_4_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 5130 ) N ;
- u_patch_5_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 5400 ) FS ;
- u_patch_5_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 5400 ) FS ;
- u_patch_5_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 5400 ) FS ;
- u_patch_5_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 5400 ) FS ;
- u_patch_5_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 5400 ) FS ;
- u_patch_5_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 5400 ) FS ;
- u_patch_5_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 5400 ) FS ;
- u_patch_5_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 5400 ) FS ;
- u_patch_6_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 5670 ) N ;
- u_patch_6_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 5670 ) N ;
- u_patch_6_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 5670 ) N ;
- u_patch_6_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 5670 ) N ;
- u_patch_6_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 5670 ) N ;
- u_patch_6_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 5670 ) N ;
- u_patch_6_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 5670 ) N ;
- u_patch_6_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 5670 ) N ;
- u_patch_7_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 5940 ) FS ;
- u_patch_7_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 5940 ) FS ;
- u_patch_7_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 5940 ) FS ;
- u_patch_7_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 5940 ) FS ;
- u_patch_7_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 5940 ) FS ;
- u_patch_7_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 5940 ) FS ;
- u_patch_7_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 5940 ) FS ;
- u_patch_7_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 5940 ) FS ;
- u_patch_8_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 6210 ) N ;
- u_patch_8_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 6210 ) N ;
- u_patch_8_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 6210 ) N ;
- u_patch_8_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 6210 ) N ;
- u_patch_8_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 6210 ) N ;
- u_patch_8_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 6210 ) N ;
- u_patch_8_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 6210 ) N ;
- u_patch_8_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 6210 ) N ;
- u_patch_9_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 6480 ) FS ;
- u_patch_9_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 6480 ) FS ;
- u_patch_9_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 6480 ) FS ;
- u_patch_9_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 6480 ) FS ;
- u_patch_9_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 6480 ) FS ;
- u_patch_9_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 6480 ) FS ;
- u_patch_9_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 6480 ) FS ;
- u_patch_9_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 6480 ) FS ;
- u_patch_10_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 6750 ) N ;
- u_patch_10_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 6750 ) N ;
- u_patch_10_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 6750 ) N ;
- u_patch_10_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 6750 ) N ;
- u_patch_10_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 6750 ) N ;
- u_patch_10_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 6750 ) N ;
- u_patch_10_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 6750 ) N ;
- u_patch_10_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 6750 ) N ;
- u_patch_11_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 7020 ) FS ;
- u_patch_11_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7020 ) FS ;
- u_patch_11_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 7020 ) FS ;
- u_patch_11_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 7020 ) FS ;
- u_patch_11_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 7020 ) FS ;
- u_patch_11_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 7020 ) FS ;
- u_patch_11_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 7020 ) FS ;
- u_patch_11_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 7020 ) FS ;
- u_patch_12_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 7290 ) N ;
- u_patch_12_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7290 ) N ;
- u_patch_12_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 7290 ) N ;
- u_patch_12_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 7290 ) N ;
- u_patch_12_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 7290 ) N ;
- u_patch_12_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 7290 ) N ;
- u_patch_12_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 7290 ) N ;
- u_patch_12_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 7290 ) N ;
- u_patch_13_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 7560 ) FS ;
- u_patch_13_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7560 ) FS ;
- u_patch_13_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 7560 ) FS ;
- u_patch_13_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 7560 ) FS ;
- u_patch_13_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 7560 ) FS ;
- u_patch_13_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 7560 ) FS ;
- u_patch_13_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 7560 ) FS ;
- u_patch_13_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 7560 ) FS ;
- u_patch_14_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 7830 ) N ;
- u_patch_14_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 7830 ) N ;
- u_patch_14_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 7830 ) N ;
- u_patch_14_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 7830 ) N ;
- u_patch_14_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 7830 ) N ;
- u_patch_14_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 7830 ) N ;
- u_patch_14_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 7830 ) N ;
- u_patch_14_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 7830 ) N ;
- u_patch_15_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 8100 ) FS ;
- u_patch_15_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8100 ) FS ;
- u_patch_15_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 8100 ) FS ;
- u_patch_15_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 8100 ) FS ;
- u_patch_15_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 8100 ) FS ;
- u_patch_15_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 8100 ) FS ;
- u_patch_15_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 8100 ) FS ;
- u_patch_15_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 8100 ) FS ;
- u_patch_16_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 8370 ) N ;
- u_patch_16_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8370 ) N ;
- u_patch_16_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 8370 ) N ;
- u_patch_16_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 8370 ) N ;
- u_patch_16_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 8370 ) N ;
- u_patch_16_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 8370 ) N ;
- u_patch_16_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 8370 ) N ;
- u_patch_16_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 8370 ) N ;
- u_patch_17_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 8640 ) FS ;
- u_patch_17_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8640 ) FS ;
- u_patch_17_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 8640 ) FS ;
- u_patch_17_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 8640 ) FS ;
- u_patch_17_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 8640 ) FS ;
- u_patch_17_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 8640 ) FS ;
- u_patch_17_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 8640 ) FS ;
- u_patch_17_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 8640 ) FS ;
- u_patch_18_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 8910 ) N ;
- u_patch_18_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 8910 ) N ;
- u_patch_18_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 8910 ) N ;
- u_patch_18_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 8910 ) N ;
- u_patch_18_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 8910 ) N ;
- u_patch_18_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 8910 ) N ;
- u_patch_18_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 8910 ) N ;
- u_patch_18_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 8910 ) N ;
- u_patch_19_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 9180 ) FS ;
- u_patch_19_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 9180 ) FS ;
- u_patch_19_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 9180 ) FS ;
- u_patch_19_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 9180 ) FS ;
- u_patch_19_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 9180 ) FS ;
- u_patch_19_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 9180 ) FS ;
- u_patch_19_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 9180 ) FS ;
- u_patch_19_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 9180 ) FS ;
- u_patch_20_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 9450 ) N ;
- u_patch_20_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 9450 ) N ;
- u_patch_20_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 9450 ) N ;
- u_patch_20_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 9450 ) N ;
- u_patch_20_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 9450 ) N ;
- u_patch_20_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 9450 ) N ;
- u_patch_20_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 9450 ) N ;
- u_patch_20_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 9450 ) N ;
- u_patch_21_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 9720 ) FS ;
- u_patch_21_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 9720 ) FS ;
- u_patch_21_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 9720 ) FS ;
- u_patch_21_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 9720 ) FS ;
- u_patch_21_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 9720 ) FS ;
- u_patch_21_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 9720 ) FS ;
- u_patch_21_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 9720 ) FS ;
- u_patch_21_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 9720 ) FS ;
- u_patch_22_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 9990 ) N ;
- u_patch_22_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 9990 ) N ;
- u_patch_22_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 9990 ) N ;
- u_patch_22_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 9990 ) N ;
- u_patch_22_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 9990 ) N ;
- u_patch_22_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 9990 ) N ;
- u_patch_22_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 9990 ) N ;
- u_patch_22_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 9990 ) N ;
- u_patch_23_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 10260 ) FS ;
- u_patch_23_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 10260 ) FS ;
- u_patch_23_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 10260 ) FS ;
- u_patch_23_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 10260 ) FS ;
- u_patch_23_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 10260 ) FS ;
- u_patch_23_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 10260 ) FS ;
- u_patch_23_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 10260 ) FS ;
- u_patch_23_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 10260 ) FS ;
- u_patch_24_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 10530 ) N ;
- u_patch_24_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 10530 ) N ;
- u_patch_24_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 10530 ) N ;
- u_patch_24_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 10530 ) N ;
- u_patch_24_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 10530 ) N ;
- u_patch_24_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 10530 ) N ;
- u_patch_24_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 10530 ) N ;
- u_patch_24_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 10530 ) N ;
- u_patch_25_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 10800 ) FS ;
- u_patch_25_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 10800 ) FS ;
- u_patch_25_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 10800 ) FS ;
- u_patch_25_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 10800 ) FS ;
- u_patch_25_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 10800 ) FS ;
- u_patch_25_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 10800 ) FS ;
- u_patch_25_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 10800 ) FS ;
- u_patch_25_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 10800 ) FS ;
- u_patch_26_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 11070 ) N ;
- u_patch_26_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 11070 ) N ;
- u_patch_26_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 11070 ) N ;
- u_patch_26_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 11070 ) N ;
- u_patch_26_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 11070 ) N ;
- u_patch_26_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 11070 ) N ;
- u_patch_26_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 11070 ) N ;
- u_patch_26_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 11070 ) N ;
- u_patch_27_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 11340 ) FS ;
- u_patch_27_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 11340 ) FS ;
- u_patch_27_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 11340 ) FS ;
- u_patch_27_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 11340 ) FS ;
- u_patch_27_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 11340 ) FS ;
- u_patch_27_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 11340 ) FS ;
- u_patch_27_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 11340 ) FS ;
- u_patch_27_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 11340 ) FS ;
- u_patch_28_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 11610 ) N ;
- u_patch_28_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 11610 ) N ;
- u_patch_28_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 11610 ) N ;
- u_patch_28_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 11610 ) N ;
- u_patch_28_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 11610 ) N ;
- u_patch_28_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 11610 ) N ;
- u_patch_28_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 11610 ) N ;
- u_patch_28_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 11610 ) N ;
- u_patch_29_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 11880 ) FS ;
- u_patch_29_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 11880 ) FS ;
- u_patch_29_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 11880 ) FS ;
- u_patch_29_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 11880 ) FS ;
- u_patch_29_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 11880 ) FS ;
- u_patch_29_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 11880 ) FS ;
- u_patch_29_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 11880 ) FS ;
- u_patch_29_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 11880 ) FS ;
- u_patch_30_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 12150 ) N ;
- u_patch_30_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 12150 ) N ;
- u_patch_30_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 12150 ) N ;
- u_patch_30_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 12150 ) N ;
- u_patch_30_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 12150 ) N ;
- u_patch_30_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 12150 ) N ;
- u_patch_30_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 12150 ) N ;
- u_patch_30_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 12150 ) N ;
- u_patch_31_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 12420 ) FS ;
- u_patch_31_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 12420 ) FS ;
- u_patch_31_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 12420 ) FS ;
- u_patch_31_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 12420 ) FS ;
- u_patch_31_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 12420 ) FS ;
- u_patch_31_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 12420 ) FS ;
- u_patch_31_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 12420 ) FS ;
- u_patch_31_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 12420 ) FS ;
- u_patch_32_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 12690 ) N ;
- u_patch_32_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 12690 ) N ;
- u_patch_32_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 12690 ) N ;
- u_patch_32_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 12690 ) N ;
- u_patch_32_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 12690 ) N ;
- u_patch_32_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 12690 ) N ;
- u_patch_32_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 12690 ) N ;
- u_patch_32_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 12690 ) N ;
- u_patch_33_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 12960 ) FS ;
- u_patch_33_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 12960 ) FS ;
- u_patch_33_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 12960 ) FS ;
- u_patch_33_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 12960 ) FS ;
- u_patch_33_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 12960 ) FS ;
- u_patch_33_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 12960 ) FS ;
- u_patch_33_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 12960 ) FS ;
- u_patch_33_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 12960 ) FS ;
- u_patch_34_0 ICGx8DC_ASAP7_75t_R + PLACED ( 4104 13230 ) N ;
- u_patch_34_1 ICGx8DC_ASAP7_75t_R + PLACED ( 6696 13230 ) N ;
- u_patch_34_2 ICGx8DC_ASAP7_75t_R + PLACED ( 9288 13230 ) N ;
- u_patch_34_3 ICGx8DC_ASAP7_75t_R + PLACED ( 11880 13230 ) N ;
- u_patch_34_4 ICGx8DC_ASAP7_75t_R + PLACED ( 14472 13230 ) N ;
- u_patch_34_5 ICGx8DC_ASAP7_75t_R + PLACED ( 17064 13230 ) N ;
- u_patch_34_6 ICGx8DC_ASAP7_75t_R + PLACED ( 19656 13230 ) N ;
- u_patch_34_7 ICGx8DC_ASAP7_75t_R + PLACED ( 22248 13230 ) N ;
- spare_0_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 25000 7020 ) N ;
- spare_0_sdfhx1_13 SDFHx1_ASAP7_75t_R + PLACED ( 25000 7290 ) FS ;
- spare_0_tiehix1_14 TIEHIx1_ASAP7_75t_R + PLACED ( 25000 7560 ) N ;
- spare_1_nand2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 70000 30240 ) N ;
END COMPONENTS
END DESIGN
