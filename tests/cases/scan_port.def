VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 731280 1190640 ) ;
COMPONENTS 12 ;
    - input0 sg13g2_buf_1 + PLACED ( 660000 1170000 ) N ;
    - chain0_first sg13g2_sdfrbpq_1 + PLACED ( 600000 1100000 ) N ;
    - chain0_second sg13g2_sdfrbpq_1 + PLACED ( 620000 1100000 ) N ;
    - input1 sg13g2_buf_1 + PLACED ( 660960 1170000 ) N ;
    - chain1_first sg13g2_sdfrbpq_1 + PLACED ( 600000 1080000 ) N ;
    - chain1_second sg13g2_sdfrbpq_1 + PLACED ( 620000 1080000 ) N ;
    - input2 sg13g2_buf_1 + PLACED ( 661920 1170000 ) N ;
    - chain2_first sg13g2_sdfrbpq_1 + PLACED ( 600000 1060000 ) N ;
    - chain2_second sg13g2_sdfrbpq_1 + PLACED ( 620000 1060000 ) N ;
    - input3 sg13g2_buf_1 + PLACED ( 662880 1170000 ) N ;
    - chain3_first sg13g2_sdfrbpq_1 + PLACED ( 600000 1040000 ) N ;
    - chain3_second sg13g2_sdfrbpq_1 + PLACED ( 620000 1040000 ) N ;
END COMPONENTS
PINS 8 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( input0 A ) + USE SIGNAL ;
    - chain0_in ( input0 X ) ( chain0_first SCD ) + USE SIGNAL ;
    - chain0_middle ( chain0_first Q ) ( chain0_second SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_second Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( input1 A ) + USE SIGNAL ;
    - chain1_in ( input1 X ) ( chain1_first SCD ) + USE SIGNAL ;
    - chain1_middle ( chain1_first Q ) ( chain1_second SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_second Q ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( input2 A ) + USE SIGNAL ;
    - chain2_in ( input2 X ) ( chain2_first SCD ) + USE SIGNAL ;
    - chain2_middle ( chain2_first Q ) ( chain2_second SCD ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_second Q ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( input3 A ) + USE SIGNAL ;
    - chain3_in ( input3 X ) ( chain3_first SCD ) + USE SIGNAL ;
    - chain3_middle ( chain3_first Q ) ( chain3_second SCD ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_second Q ) + USE SIGNAL ;
END NETS
END DESIGN
