VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 18900 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 35 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 11340 FS DO 35 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_one sg13g2_sdfrbpq_1 + PLACED ( 10080 7560 ) N ;
    - u_two sg13g2_sdfrbpq_1 + PLACED ( 10080 11340 ) FS ;
    - FILLER_0 sg13g2_fill_1 + PLACED ( 26880 7560 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
