VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3053760 1469440 ) ;
COMPONENTS 11 ;
    - u_port0 drd_port + FIXED ( 39360 22680 ) N ;
    - u_port1 drd_port + FIXED ( 787200 22680 ) N ;
    - u_port2 drd_port + FIXED ( 1535040 22680 ) N ;
    - u_port3 drd_port + FIXED ( 2282880 22680 ) N ;
    - line0 sg13g2_sdfrbpq_1 + PLACED ( 1400160 1300000 ) N ;
    - line1 sg13g2_sdfrbpq_1 + PLACED ( 1420320 1300000 ) N ;
    - line2 sg13g2_sdfrbpq_1 + PLACED ( 1440480 1300000 ) N ;
    - line3 sg13g2_sdfrbpq_1 + PLACED ( 1460640 1300000 ) N ;
    - line4 sg13g2_sdfrbpq_1 + PLACED ( 1480800 1300000 ) N ;
    - line5 sg13g2_sdfrbpq_1 + PLACED ( 1500960 1300000 ) N ;
    - fabric0 sg13g2_sdfrbpq_1 + PLACED ( 1600320 1300000 ) N ;
END COMPONENTS
PINS 38 ;
    - lclk + NET lclk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 43 ;
    - lclk ( PIN lclk ) ( line0 CLK ) ( line1 CLK ) ( line2 CLK ) ( line3 CLK ) ( line4 CLK ) ( line5 CLK ) ( u_port0 lclk ) ( u_port1 lclk ) ( u_port2 lclk ) ( u_port3 lclk ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( fabric0 CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_port0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_port0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_port0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_port0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_port0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_port0 scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_port0 scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_port0 scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_port1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_port1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_port1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_port1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_port1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_port1 scan_out[2] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_port1 scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_port1 scan_out[3] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_port2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_port2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_port2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_port2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_port2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_port2 scan_out[2] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_port2 scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_port2 scan_out[3] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_port3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_port3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_port3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_port3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_port3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_port3 scan_out[2] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_port3 scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_port3 scan_out[3] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( line0 SCD ) + USE SIGNAL ;
    - line0_q ( line0 Q ) ( line1 SCD ) + USE SIGNAL ;
    - line1_q ( line1 Q ) ( line2 SCD ) + USE SIGNAL ;
    - line2_q ( line2 Q ) ( line3 SCD ) + USE SIGNAL ;
    - line3_q ( line3 Q ) ( line4 SCD ) + USE SIGNAL ;
    - line4_q ( line4 Q ) ( line5 SCD ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( line5 Q ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( fabric0 SCD ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( fabric0 Q ) + USE SIGNAL ;
END NETS
END DESIGN
