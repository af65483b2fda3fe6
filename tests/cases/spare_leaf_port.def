# bad case of the spare check: one basic cluster, tied as the insertion ties it, whose flop clocks behind a leaf gate below the regional gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drd_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
COMPONENTS 23 ;
    - u_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10080 11340 ) N ;
    - u_picker.enable_q sg13g2_dfrbpq_1 + PLACED ( 20160 11340 ) N ;
    - u_picker.u_clock_gate.u_cell sg13g2_slgcp_1 + PLACED ( 10080 18900 ) N ;
    - u_picker.best_q sg13g2_dfrbpq_1 + PLACED ( 20160 18900 ) N ;
    - spare_b00_inv_1_0 sg13g2_inv_1 + PLACED ( 24000 26460 ) N ;
    - spare_b00_inv_1_1 sg13g2_inv_1 + PLACED ( 26400 26460 ) N ;
    - spare_b00_buf_2_0 sg13g2_buf_2 + PLACED ( 28800 26460 ) N ;
    - spare_b00_nand2_1_0 sg13g2_nand2_1 + PLACED ( 31200 26460 ) N ;
    - spare_b00_nand2_1_1 sg13g2_nand2_1 + PLACED ( 33600 26460 ) N ;
    - spare_b00_nor2_1_0 sg13g2_nor2_1 + PLACED ( 36000 26460 ) N ;
    - spare_b00_nor2_1_1 sg13g2_nor2_1 + PLACED ( 38400 26460 ) N ;
    - spare_b00_and2_1_0 sg13g2_and2_1 + PLACED ( 40800 26460 ) N ;
    - spare_b00_or2_1_0 sg13g2_or2_1 + PLACED ( 43200 26460 ) N ;
    - spare_b00_a21oi_1_0 sg13g2_a21oi_1 + PLACED ( 45600 26460 ) N ;
    - spare_b00_o21ai_1_0 sg13g2_o21ai_1 + PLACED ( 48000 26460 ) N ;
    - spare_b00_mux2_1_0 sg13g2_mux2_1 + PLACED ( 50400 26460 ) N ;
    - spare_b00_xor2_1_0 sg13g2_xor2_1 + PLACED ( 52800 26460 ) N ;
    - spare_b00_dfrbpq_1_0 sg13g2_dfrbpq_1 + PLACED ( 55200 26460 ) N ;
    - spare_b00_tielo_0 sg13g2_tielo + PLACED ( 57600 26460 ) N ;
    - spare_b00_tielo_1 sg13g2_tielo + PLACED ( 60000 26460 ) N ;
    - spare_b00_tielo_2 sg13g2_tielo + PLACED ( 62400 26460 ) N ;
    - spare_b00_tielo_3 sg13g2_tielo + PLACED ( 64800 26460 ) N ;
    - spare_b00_tiehi_0 sg13g2_tiehi + PLACED ( 67200 26460 ) N ;
END COMPONENTS
PINS 2 ;
    - lclk + NET lclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 150000 ) N ;
    - lrst_n + NET lrst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + PLACED ( 0 140000 ) N ;
END PINS
NETS 10 ;
    - lclk ( PIN lclk ) ( u_clock_gate.u_cell CLK ) ;
    - lrst_n ( PIN lrst_n ) ( u_picker.enable_q RESET_B ) ( u_picker.best_q RESET_B ) ;
    - gclk ( u_clock_gate.u_cell GCLK ) ( u_picker.enable_q CLK ) ( u_picker.u_clock_gate.u_cell CLK ) ;
    - picker_enable ( u_picker.enable_q Q ) ( u_picker.u_clock_gate.u_cell GATE ) ;
    - picker_clock ( u_picker.u_clock_gate.u_cell GCLK ) ( u_picker.best_q CLK ) ( spare_b00_dfrbpq_1_0 CLK ) ;
    - spare_b00_hi_0 ( spare_b00_tiehi_0 L_HI ) ( spare_b00_dfrbpq_1_0 RESET_B ) ;
    - spare_b00_lo_0 ( spare_b00_tielo_0 L_LO ) ( spare_b00_inv_1_0 A ) ( spare_b00_inv_1_1 A ) ( spare_b00_buf_2_0 A ) ( spare_b00_nand2_1_0 A ) ( spare_b00_nand2_1_0 B ) ( spare_b00_nand2_1_1 A ) ( spare_b00_nand2_1_1 B ) ( spare_b00_nor2_1_0 A ) ;
    - spare_b00_lo_1 ( spare_b00_tielo_1 L_LO ) ( spare_b00_nor2_1_0 B ) ( spare_b00_nor2_1_1 A ) ( spare_b00_nor2_1_1 B ) ( spare_b00_and2_1_0 A ) ( spare_b00_and2_1_0 B ) ( spare_b00_or2_1_0 A ) ( spare_b00_or2_1_0 B ) ( spare_b00_a21oi_1_0 A1 ) ;
    - spare_b00_lo_2 ( spare_b00_tielo_2 L_LO ) ( spare_b00_a21oi_1_0 A2 ) ( spare_b00_a21oi_1_0 B1 ) ( spare_b00_o21ai_1_0 A1 ) ( spare_b00_o21ai_1_0 A2 ) ( spare_b00_o21ai_1_0 B1 ) ( spare_b00_mux2_1_0 A0 ) ( spare_b00_mux2_1_0 A1 ) ( spare_b00_mux2_1_0 S ) ;
    - spare_b00_lo_3 ( spare_b00_tielo_3 L_LO ) ( spare_b00_xor2_1_0 A ) ( spare_b00_xor2_1_0 B ) ( spare_b00_dfrbpq_1_0 D ) ;
END NETS
END DESIGN
