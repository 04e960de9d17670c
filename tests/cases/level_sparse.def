# ----------------------------------------------------------------------------
# level_sparse.def   Small partition layout: low utilization, SLVT-heavy
# ----------------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 140400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2580 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 17280 FS DO 2580 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 33480 N DO 2580 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 49680 FS DO 2580 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 65880 N DO 2580 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 82080 FS DO 2580 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 98280 N DO 2580 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 114480 FS DO 2580 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - bank0 fakeram_256x64 + FIXED ( 1080 1104 ) FN ;
    - bank1 fakeram_256x64 + FIXED ( 100000 1104 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 30000 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 32000 1080 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 34000 1080 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 36000 1080 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 38000 1080 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 40000 1080 ) N ;
    - tap_6 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 42000 1080 ) N ;
    - tap_7 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 44000 1080 ) N ;
    - tap_8 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 46000 1080 ) N ;
    - tap_9 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 48000 1080 ) N ;
    - cell_0 NAND2xp33_ASAP7_75t_SL + PLACED ( 40000 17280 ) N ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 40540 17280 ) N ;
    - cell_2 BUFx2_ASAP7_75t_SL + PLACED ( 41080 17280 ) N ;
    - cell_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 41620 17280 ) N ;
    - cell_4 NAND2xp33_ASAP7_75t_SL + PLACED ( 42160 17280 ) N ;
    - cell_5 INVx1_ASAP7_75t_R + PLACED ( 42700 17280 ) N ;
    - cell_6 BUFx2_ASAP7_75t_SL + PLACED ( 43240 17280 ) N ;
    - cell_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 43780 17280 ) N ;
    - cell_8 NAND2xp33_ASAP7_75t_SL + PLACED ( 44320 17280 ) N ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 44860 17280 ) N ;
    - cell_10 BUFx2_ASAP7_75t_SL + PLACED ( 45400 17280 ) N ;
    - cell_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 45940 17280 ) N ;
    - cell_12 NAND2xp33_ASAP7_75t_SL + PLACED ( 46480 17280 ) N ;
    - cell_13 INVx1_ASAP7_75t_R + PLACED ( 47020 17280 ) N ;
    - cell_14 BUFx2_ASAP7_75t_SL + PLACED ( 47560 17280 ) N ;
    - cell_15 DFFHQNx1_ASAP7_75t_L + PLACED ( 48100 17280 ) N ;
    - cell_16 NAND2xp33_ASAP7_75t_SL + PLACED ( 48640 17280 ) N ;
    - cell_17 INVx1_ASAP7_75t_R + PLACED ( 49180 17280 ) N ;
    - cell_18 BUFx2_ASAP7_75t_SL + PLACED ( 49720 17280 ) N ;
    - cell_19 DFFHQNx1_ASAP7_75t_L + PLACED ( 50260 17280 ) N ;
    - cell_20 NAND2xp33_ASAP7_75t_SL + PLACED ( 50800 17280 ) N ;
    - cell_21 INVx1_ASAP7_75t_R + PLACED ( 51340 17280 ) N ;
    - cell_22 BUFx2_ASAP7_75t_SL + PLACED ( 51880 17280 ) N ;
    - cell_23 DFFHQNx1_ASAP7_75t_L + PLACED ( 52420 17280 ) N ;
    - cell_24 NAND2xp33_ASAP7_75t_SL + PLACED ( 52960 17280 ) N ;
    - cell_25 INVx1_ASAP7_75t_R + PLACED ( 53500 17280 ) N ;
    - cell_26 BUFx2_ASAP7_75t_SL + PLACED ( 54040 17280 ) N ;
    - cell_27 DFFHQNx1_ASAP7_75t_L + PLACED ( 54580 17280 ) N ;
    - cell_28 NAND2xp33_ASAP7_75t_SL + PLACED ( 55120 17280 ) N ;
    - cell_29 INVx1_ASAP7_75t_R + PLACED ( 55660 17280 ) N ;
    - cell_30 BUFx2_ASAP7_75t_SL + PLACED ( 56200 17280 ) N ;
    - cell_31 DFFHQNx1_ASAP7_75t_L + PLACED ( 56740 17280 ) N ;
    - cell_32 NAND2xp33_ASAP7_75t_SL + PLACED ( 57280 17280 ) N ;
    - cell_33 INVx1_ASAP7_75t_R + PLACED ( 57820 17280 ) N ;
    - cell_34 BUFx2_ASAP7_75t_SL + PLACED ( 58360 17280 ) N ;
    - cell_35 DFFHQNx1_ASAP7_75t_L + PLACED ( 58900 17280 ) N ;
    - cell_36 NAND2xp33_ASAP7_75t_SL + PLACED ( 59440 17280 ) N ;
    - cell_37 INVx1_ASAP7_75t_R + PLACED ( 59980 17280 ) N ;
    - cell_38 BUFx2_ASAP7_75t_SL + PLACED ( 60520 17280 ) N ;
    - cell_39 DFFHQNx1_ASAP7_75t_L + PLACED ( 61060 17280 ) N ;
END COMPONENTS
END DESIGN
