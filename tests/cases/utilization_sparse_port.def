VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 810000 1072560 ) ;
ROW ROW_0 CoreSite 10080 7560 N DO 1666 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1061340 FS DO 1666 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_one sg13g2_inv_1 + PLACED ( 100320 7560 ) N ;
    - u_two sg13g2_nand2_1 + PLACED ( 200160 7560 ) N ;
    - u_three sg13g2_sdfrbpq_1 + PLACED ( 300000 1061340 ) FS ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 400320 7560 ) N ;
    - FILLER_1 sg13g2_fill_8 + PLACED ( 404160 7560 ) N ;
    - FILLER_2 sg13g2_decap_8 + PLACED ( 408000 7560 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
