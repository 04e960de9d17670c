# ----------------------------------------------------------------------------
# bad_floorplan.def   Partition floorplan that breaks its targets
# ----------------------------------------------------------------------------
# Written by hand for the floorplan check's rejection test. Faults: a west
# bank with its pins toward the die edge, a document pin on the north edge,
# the clock pin off the centre, a plain flop, a cell in a macro keep-out and
# a scan chain that stops short of its output.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tsc_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 140400 140400 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2560 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t 1080 139050 FS DO 2560 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - bank_west fakeram_256x64 + FIXED ( 1080 1104 ) N ;
    - bank_east fakeram_256x64 + FIXED ( 122520 1104 ) N ;
    - node_six fakeregfile_64x64 + FIXED ( 31300 105408 ) FN ;
    - node_seven fakeregfile_64x64 + FIXED ( 49660 105408 ) N ;
    - flop_a SDFHx1_ASAP7_75t_L + PLACED ( 70000 70000 ) N ;
    - flop_b DFFHQNx1_ASAP7_75t_L + PLACED ( 70000 70270 ) N ;
    - crowding NAND2xp5_ASAP7_75t_L + PLACED ( 18000 20000 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 30000 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
      + FIXED ( 40020 140304 ) N ;
    - doc_valid + NET doc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
      + FIXED ( 80020 140304 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
      + FIXED ( 30020 140304 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
      + FIXED ( 30980 140304 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -96 ) ( 12 96 )
      + FIXED ( 31940 140304 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M6 288 + SHAPE STRIPE ( 1080 5400 ) ( 139320 5400 ) + USE POWER ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
