VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 731280 1338240 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 1502 BY 1 STEP 480 0 ;
ROW ROW_350 CoreSite 10080 1330560 N DO 1502 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_ring.u_ring_high.u_macro RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 310800 1147370 ) N ;
    - u_ring.u_ring_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 10080 59140 ) W ;
    - u_ring.u_ring_middle.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 593520 59140 ) E ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
