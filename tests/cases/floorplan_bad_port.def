VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 800000 1000000 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 1645 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 986580 FS DO 1645 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_ring_low RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 97000 60000 ) N ;
    - u_ring_high RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED ( 380000 430000 ) N ;
    - u_ring_middle RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 97000 800000 ) N ;
    - stray sg13g2_dfrbpq_1 + PLACED ( 200160 52920 ) N ;
END COMPONENTS
PINS 2 ;
    - lclk + NET lclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 100000 999640 ) N ;
    - sample[0] + NET sample[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + PLACED ( 300000 999640 ) N ;
END PINS
NETS 2 ;
    - lclk ( PIN lclk ) + USE SIGNAL ;
    - sample[0] ( PIN sample[0] ) + USE SIGNAL ;
END NETS
END DESIGN
