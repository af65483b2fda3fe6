# bad case of the spare check (tests/cases/target_cases.rst): one basic cluster with a tie net of nine loads, an untied input, an output in use, a flop on the ungated clock beside a gated flop, and a cell 500 um from the cluster
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 22 ;
    - u_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10000 10000 ) N ;
    - u_ff0 sg13g2_sdfrbpq_1 + PLACED ( 20000 20000 ) N ;
    - u_far sg13g2_inv_1 + PLACED ( 290000 290000 ) N ;
    - spare_b00_inv_1_0 sg13g2_inv_1 + PLACED ( 24000 24000 ) N ;
    - spare_b00_inv_1_1 sg13g2_inv_1 + PLACED ( 26400 24000 ) N ;
    - spare_b00_buf_2_0 sg13g2_buf_2 + PLACED ( 28800 24000 ) N ;
    - spare_b00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 31200 24000 ) N ;
    - spare_b00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 33600 24000 ) N ;
    - spare_b00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 36000 24000 ) N ;
    - spare_b00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 38400 24000 ) N ;
    - spare_b00_and2_1_0 sg13g2_and2_1 + PLACED ( 40800 24000 ) N ;
    - spare_b00_or2_1_0 sg13g2_or2_1 + PLACED ( 43200 24000 ) N ;
    - spare_b00_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 45600 24000 ) N ;
    - spare_b00_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 48000 24000 ) N ;
    - spare_b00_mux2_1_0 sg13g2_mux2_1 + PLACED ( 50400 24000 ) N ;
    - spare_b00_xor2_1_0 sg13g2_xor2_1 + PLACED ( 52800 24000 ) N ;
    - spare_b00_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 55200 24000 ) N ;
    - spare_b00_tielo_0 sg13g2_tielo + PLACED ( 57600 24000 ) N ;
    - spare_b00_tielo_1 sg13g2_tielo + PLACED ( 60000 24000 ) N ;
    - spare_b00_tielo_2 sg13g2_tielo + PLACED ( 62400 24000 ) N ;
    - spare_b00_tielo_3 sg13g2_tielo + PLACED ( 64800 24000 ) N ;
    - spare_b00_tiehi_0 sg13g2_tiehi + PLACED ( 67200 24000 ) N ;
END COMPONENTS
PINS 1 ;
    - lclk + NET lclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 150000 ) N ;
END PINS
NETS 8 ;
    - lclk ( PIN lclk ) ( u_clock_gate.u_cell CLK ) ( spare_b00_dfrbpq_1_0 CLK ) ;
    - gclk ( u_clock_gate.u_cell GCLK ) ( u_ff0 CLK ) ;
    - leak ( spare_b00_xor2_1_0 X ) ( u_ff0 D ) ;
    - spare_b00_hi_0 ( spare_b00_tiehi_0 L_HI ) ( spare_b00_dfrbpq_1_0 RESET_B ) ;
    - spare_b00_lo_0 ( spare_b00_tielo_0 L_LO ) ( spare_b00_inv_1_0 A ) ( spare_b00_inv_1_1 A ) ( spare_b00_buf_2_0 A ) ( spare_b00_nand2_1_0 A ) ( spare_b00_nand2_1_0 B ) ( spare_b00_nand2_1_1 A ) ( spare_b00_nor2_1_0 A ) ( spare_b00_nor2_1_0 B ) ( spare_b00_nor2_1_1 A ) ;
    - spare_b00_lo_1 ( spare_b00_tielo_1 L_LO ) ( spare_b00_nor2_1_1 B ) ( spare_b00_and2_1_0 A ) ( spare_b00_and2_1_0 B ) ( spare_b00_or2_1_0 A ) ( spare_b00_or2_1_0 B ) ( spare_b00_a21oi_1_0 A1 ) ( spare_b00_a21oi_1_0 A2 ) ( spare_b00_a21oi_1_0 B1 ) ;
    - spare_b00_lo_2 ( spare_b00_tielo_2 L_LO ) ( spare_b00_o21ai_1_0 A1 ) ( spare_b00_o21ai_1_0 A2 ) ( spare_b00_o21ai_1_0 B1 ) ( spare_b00_mux2_1_0 A0 ) ( spare_b00_mux2_1_0 A1 ) ( spare_b00_mux2_1_0 S ) ( spare_b00_xor2_1_0 A ) ( spare_b00_xor2_1_0 B ) ;
    - spare_b00_lo_3 ( spare_b00_tielo_3 L_LO ) ( spare_b00_dfrbpq_1_0 D ) ;
END NETS
END DESIGN
