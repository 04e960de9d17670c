# ----------------------------------------------------------------------------
# metal_splice_scratch.def   Scratch DEF with the patched net unrouted
# ----------------------------------------------------------------------------
VERSION 5.8 ;
DESIGN splice ;
UNITS DISTANCES MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000 2000 ) ;
VIAS 1 ;
    - VIA12_1 + RECT M1 ( -9 -9 ) ( 9 9 ) + RECT V1 ( -9 -9 ) ( 9 9 ) + RECT M2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
NETS 3 ;
    - held ( u0 Y ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 100 200 ) ( 900 * ) ;
    - moved ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 100 400 ) ( 900 * ) ;
    - patched ( u2 Y ) ( u3 A ) ( u4 A ) + USE SIGNAL ;
END NETS
END DESIGN
