module drd_top (ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hsel,
    ahb_hwrite,
    fe0_window_close,
    fe0_window_open,
    fe1_window_close,
    fe1_window_open,
    fe2_window_close,
    fe2_window_open,
    fe3_window_close,
    fe3_window_open,
    hclk,
    hrst_n,
    lclk,
    lrst_n,
    rpt_last,
    rpt_ready,
    rpt_valid,
    scan_en,
    tclk,
    test_mode,
    ahb_haddr,
    ahb_hburst,
    ahb_hprot,
    ahb_hrdata,
    ahb_hsize,
    ahb_htrans,
    ahb_hwdata,
    fe0_phase_preset,
    fe0_sample,
    fe1_phase_preset,
    fe1_sample,
    fe2_phase_preset,
    fe2_sample,
    fe3_phase_preset,
    fe3_sample,
    rpt_data,
    scan_in,
    scan_out);
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 input ahb_hsel;
 input ahb_hwrite;
 input fe0_window_close;
 input fe0_window_open;
 input fe1_window_close;
 input fe1_window_open;
 input fe2_window_close;
 input fe2_window_open;
 input fe3_window_close;
 input fe3_window_open;
 input hclk;
 input hrst_n;
 input lclk;
 input lrst_n;
 output rpt_last;
 input rpt_ready;
 output rpt_valid;
 input scan_en;
 input tclk;
 input test_mode;
 input [31:0] ahb_haddr;
 input [2:0] ahb_hburst;
 input [3:0] ahb_hprot;
 output [31:0] ahb_hrdata;
 input [2:0] ahb_hsize;
 input [1:0] ahb_htrans;
 input [31:0] ahb_hwdata;
 output [7:0] fe0_phase_preset;
 input [79:0] fe0_sample;
 output [7:0] fe1_phase_preset;
 input [79:0] fe1_sample;
 output [7:0] fe2_phase_preset;
 input [79:0] fe2_sample;
 output [7:0] fe3_phase_preset;
 input [79:0] fe3_sample;
 output [63:0] rpt_data;
 input [17:0] scan_in;
 output [17:0] scan_out;

 wire lclk_root;
 wire hclk_root;
 wire store_clock;
 wire bank_clock;
 wire store_enable;
 wire bank_enable;
 wire store_leaf_clock;
 wire store_leaf_enable;
 wire window_clock;
 wire port_clock_0;
 wire port_clock_1;
 wire port_clock_2;
 wire port_clock_3;
 wire port_enable_0;
 wire port_enable_1;
 wire port_enable_2;
 wire port_enable_3;
 wire delay_0;
 wire delay_1;
 wire delay_2;
 wire delay_3;
 wire delay_4;
 wire delay_5;
 wire delay_6;
 wire delay_7;
 wire delay_8;
 wire delay_9;
 wire delay_10;
 wire delay_11;
 wire delay_12;
 wire delay_13;
 wire delay_14;
 wire delay_15;
 wire delay_16;

 // clock multiplexers and the lclk trunk
 sg13g2_mux2_2 \u_lclk_mux.u_cell  (.A0(lclk), .A1(tclk), .S(test_mode), .X(lclk_root));
 sg13g2_mux2_2 \u_hclk_mux.u_cell  (.A0(hclk), .A1(tclk), .S(test_mode), .X(hclk_root));
 sg13g2_buf_8 trunk_0 (.A(lclk_root), .X(port_clock_0));
 sg13g2_buf_8 trunk_1 (.A(lclk_root), .X(port_clock_1));
 sg13g2_buf_8 trunk_2 (.A(lclk_root), .X(port_clock_2));
 sg13g2_buf_8 trunk_3 (.A(lclk_root), .X(port_clock_3));

 // the store gate, and the bank's own gate in place of the bank gate
 sg13g2_slgcp_1 \u_store_gate.u_cell  (.CLK(lclk_root), .GATE(store_enable), .SCE(scan_en), .GCLK(store_clock));
 sg13g2_slgcp_1 \u_register_bank.u_clock_gate.u_cell  (.CLK(lclk_root), .GATE(bank_enable), .SCE(scan_en), .GCLK(bank_clock));

 // enables of the regional gates and of the window control's leaf gate, on the ungated trunk
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_open), .RESET_B(lrst_n), .Q(port_enable_0));
 sg13g2_dfrbpq_1 \gen_window[1].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe1_window_open), .RESET_B(lrst_n), .Q(port_enable_1));
 sg13g2_dfrbpq_1 \gen_window[2].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe2_window_open), .RESET_B(lrst_n), .Q(port_enable_2));
 sg13g2_dfrbpq_1 \gen_window[3].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe3_window_open), .RESET_B(lrst_n), .Q(port_enable_3));
 sg13g2_dfrbpq_1 store_gate_enable_q$_DFF_PP0_ (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .Q(store_enable));
 sg13g2_dfrbpq_1 \u_bridge_lclk.gate_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe1_window_close), .RESET_B(lrst_n), .Q(bank_enable));
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe2_window_close), .RESET_B(lrst_n), .Q(delay_0));

 // the window control's leaf gate takes its enable through 16 delay cells, longer than the lclk period
 sg13g2_dlygate4sd3_1 enable_delay_0 (.A(delay_0), .X(delay_1));
 sg13g2_dlygate4sd3_1 enable_delay_1 (.A(delay_1), .X(delay_2));
 sg13g2_dlygate4sd3_1 enable_delay_2 (.A(delay_2), .X(delay_3));
 sg13g2_dlygate4sd3_1 enable_delay_3 (.A(delay_3), .X(delay_4));
 sg13g2_dlygate4sd3_1 enable_delay_4 (.A(delay_4), .X(delay_5));
 sg13g2_dlygate4sd3_1 enable_delay_5 (.A(delay_5), .X(delay_6));
 sg13g2_dlygate4sd3_1 enable_delay_6 (.A(delay_6), .X(delay_7));
 sg13g2_dlygate4sd3_1 enable_delay_7 (.A(delay_7), .X(delay_8));
 sg13g2_dlygate4sd3_1 enable_delay_8 (.A(delay_8), .X(delay_9));
 sg13g2_dlygate4sd3_1 enable_delay_9 (.A(delay_9), .X(delay_10));
 sg13g2_dlygate4sd3_1 enable_delay_10 (.A(delay_10), .X(delay_11));
 sg13g2_dlygate4sd3_1 enable_delay_11 (.A(delay_11), .X(delay_12));
 sg13g2_dlygate4sd3_1 enable_delay_12 (.A(delay_12), .X(delay_13));
 sg13g2_dlygate4sd3_1 enable_delay_13 (.A(delay_13), .X(delay_14));
 sg13g2_dlygate4sd3_1 enable_delay_14 (.A(delay_14), .X(delay_15));
 sg13g2_dlygate4sd3_1 enable_delay_15 (.A(delay_15), .X(delay_16));

 // a leaf gate on the ungated trunk with 24 counter flops behind it
 sg13g2_slgcp_1 \gen_window[0].u_window_control.u_clock_gate.u_cell  (.CLK(lclk_root), .GATE(delay_16), .SCE(scan_en), .GCLK(window_clock));
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[0]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[1]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[2]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[3]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[4]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[5]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[6]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[7]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[8]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[9]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[10]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[11]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[12]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[13]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[14]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[15]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[16]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[17]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[18]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[19]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[20]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[21]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[22]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \gen_window[0].u_window_control.count_q[23]$_DFF_PP0_  (.CLK(window_clock), .D(fe3_window_close), .RESET_B(lrst_n), .Q());

 // a leaf gate below the store gate, and a register behind the bank's gate
 sg13g2_dfrbpq_1 \u_report_store.level_enable_q$_DFF_PP0_  (.CLK(store_clock), .D(rpt_ready), .RESET_B(lrst_n), .Q(store_leaf_enable));
 sg13g2_slgcp_1 \u_report_store.u_clock_gate.u_cell  (.CLK(store_clock), .GATE(store_leaf_enable), .SCE(scan_en), .GCLK(store_leaf_clock));
 sg13g2_dfrbpq_1 \u_report_store.level_q[0]$_DFF_PP0_  (.CLK(store_leaf_clock), .D(rpt_ready), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_report_store.level_q[1]$_DFF_PP0_  (.CLK(store_leaf_clock), .D(rpt_ready), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_register_bank.pattern_q[0]$_DFF_PP0_  (.CLK(bank_clock), .D(rpt_ready), .RESET_B(lrst_n), .Q());

 drd_port u_port0 (.lclk(port_clock_0), .lrst_n(lrst_n), .clock_enable(port_enable_0), .scan_en(scan_en), .window_start(fe0_window_open), .sample(fe0_sample));
 drd_port u_port1 (.lclk(port_clock_1), .lrst_n(lrst_n), .clock_enable(port_enable_1), .scan_en(scan_en), .window_start(fe1_window_open), .sample(fe1_sample));
 drd_port u_port2 (.lclk(port_clock_2), .lrst_n(lrst_n), .clock_enable(port_enable_2), .scan_en(scan_en), .window_start(fe2_window_open), .sample(fe2_sample));
 drd_port u_port3 (.lclk(port_clock_3), .lrst_n(lrst_n), .clock_enable(port_enable_3), .scan_en(scan_en), .window_start(fe3_window_open), .sample(fe3_sample));
endmodule
