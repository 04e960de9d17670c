# ----------------------------------------------------------------------------
# eco_changed.def          Two cells changed and a pin moved
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 22 ;
    - u_ram fakeregfile_32x46 + FIXED ( 20000 2000 ) N ;
    - u_cell_0 INVx1_ASAP7_75t_L + PLACED ( 0 1080 ) N ;
    - u_cell_1 NAND2xp5_ASAP7_75t_L + PLACED ( 864 1080 ) N ;
    - u_cell_2 NOR2xp33_ASAP7_75t_L + PLACED ( 1728 1080 ) N ;
    - u_cell_3 BUFx4_ASAP7_75t_L + PLACED ( 2592 1080 ) N ;
    - u_cell_4 AND2x2_ASAP7_75t_L + PLACED ( 3456 1080 ) N ;
    - u_cell_5 OR2x2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - u_cell_6 XOR2xp5_ASAP7_75t_L + PLACED ( 5184 1080 ) N ;
    - u_cell_7 AO21x1_ASAP7_75t_L + PLACED ( 6048 2160 ) N ;
    - u_cell_8 OAI21xp5_ASAP7_75t_L + PLACED ( 6912 1080 ) N ;
    - u_cell_9 INVx2_ASAP7_75t_L + PLACED ( 7776 1080 ) N ;
    - u_cell_10 NAND2x1_ASAP7_75t_L + PLACED ( 8640 1080 ) N ;
    - u_cell_11 NOR2x1_ASAP7_75t_L + PLACED ( 9504 1080 ) N ;
    - u_cell_12 BUFx4_ASAP7_75t_L + PLACED ( 10368 1080 ) N ;
    - u_cell_13 DFFHQNx1_ASAP7_75t_L + PLACED ( 11232 1080 ) N ;
    - u_cell_14 SDFHx1_ASAP7_75t_L + PLACED ( 12096 1080 ) N ;
    - u_cell_15 HAxp5_ASAP7_75t_L + PLACED ( 12960 1080 ) N ;
    - u_cell_16 MAJx2_ASAP7_75t_L + PLACED ( 13824 1080 ) N ;
    - u_cell_17 AOI22xp5_ASAP7_75t_L + PLACED ( 14688 1080 ) N ;
    - u_cell_18 INVx3_ASAP7_75t_L + PLACED ( 15552 1080 ) N ;
    - u_slow INVxp33_ASAP7_75t_SL + PLACED ( 1000 3240 ) FS ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 16416 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 0 1080 ) N ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -36 -36 ) ( 36 36 )
        + PLACED ( 40000 2160 ) N ;
END PINS
END DESIGN
