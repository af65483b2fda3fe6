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
 wire slow_data;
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
 wire path_0;
 wire path_1;
 wire path_2;
 wire path_3;
 wire path_4;
 wire path_5;
 wire path_6;
 wire path_7;
 wire path_8;
 wire path_9;
 wire path_10;
 wire path_11;
 wire path_12;
 wire path_13;
 wire path_14;
 wire path_15;
 wire path_16;
 wire trunk_q_1;
 wire trunk_q_2;
 wire trunk_q_3;
 wire trunk_q_4;
 wire trunk_q_5;
 wire trunk_q_6;
 wire trunk_q_7;
 wire trunk_q_8;
 wire trunk_q_9;
 wire trunk_q_10;
 wire trunk_q_11;
 wire trunk_q_12;
 wire trunk_q_13;
 wire trunk_q_14;
 wire trunk_q_15;
 wire trunk_q_16;
 wire trunk_q_17;
 wire trunk_q_18;
 wire trunk_q_19;
 wire trunk_q_20;
 wire trunk_q_21;
 wire trunk_q_22;
 wire trunk_q_23;
 wire trunk_q_24;
 wire trunk_q_25;
 wire trunk_q_26;
 wire trunk_q_27;
 wire trunk_q_28;
 wire trunk_q_29;
 wire trunk_q_30;
 wire fabric_q_1;
 wire fabric_q_2;

 // clock multiplexers and the lclk trunk
 sg13g2_mux2_2 \u_lclk_mux.u_cell  (.A0(lclk), .A1(tclk), .S(test_mode), .X(lclk_root));
 sg13g2_mux2_2 \u_hclk_mux.u_cell  (.A0(hclk), .A1(tclk), .S(test_mode), .X(hclk_root));
 sg13g2_buf_8 trunk_0 (.A(lclk_root), .X(port_clock_0));
 sg13g2_buf_8 trunk_1 (.A(lclk_root), .X(port_clock_1));
 sg13g2_buf_8 trunk_3 (.A(lclk_root), .X(port_clock_3));

 // partition 2 sits behind a string of delay cells
 assign delay_0 = lclk_root;
 sg13g2_dlygate4sd3_1 trunk_delay_0 (.A(delay_0), .X(delay_1));
 sg13g2_dlygate4sd3_1 trunk_delay_1 (.A(delay_1), .X(delay_2));
 sg13g2_dlygate4sd3_1 trunk_delay_2 (.A(delay_2), .X(delay_3));
 sg13g2_dlygate4sd3_1 trunk_delay_3 (.A(delay_3), .X(delay_4));
 sg13g2_dlygate4sd3_1 trunk_delay_4 (.A(delay_4), .X(delay_5));
 sg13g2_dlygate4sd3_1 trunk_delay_5 (.A(delay_5), .X(delay_6));
 sg13g2_dlygate4sd3_1 trunk_delay_6 (.A(delay_6), .X(delay_7));
 sg13g2_dlygate4sd3_1 trunk_delay_7 (.A(delay_7), .X(delay_8));
 sg13g2_buf_8 trunk_2 (.A(delay_8), .X(port_clock_2));

 // the top gates, each with one register behind it
 sg13g2_slgcp_1 \u_store_gate.u_cell  (.CLK(lclk_root), .GATE(store_enable), .SCE(scan_en), .GCLK(store_clock));
 sg13g2_slgcp_1 \u_bank_gate.u_cell  (.CLK(lclk_root), .GATE(bank_enable), .SCE(scan_en), .GCLK(bank_clock));

 // ungated registers on the trunk, chain 16; the last two sit behind the gates
 sg13g2_buf_1 scan_hop_0 (.A(port_enable_0), .X(trunk_q_1));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_open), .RESET_B(lrst_n), .SCD(scan_in[16]), .SCE(scan_en), .Q(port_enable_0));
 sg13g2_buf_1 scan_hop_1 (.A(port_enable_1), .X(trunk_q_2));
 sg13g2_sdfrbpq_1 \gen_window[1].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe1_window_open), .RESET_B(lrst_n), .SCD(trunk_q_1), .SCE(scan_en), .Q(port_enable_1));
 sg13g2_buf_1 scan_hop_2 (.A(port_enable_2), .X(trunk_q_3));
 sg13g2_sdfrbpq_1 \gen_window[2].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe2_window_open), .RESET_B(lrst_n), .SCD(trunk_q_2), .SCE(scan_en), .Q(port_enable_2));
 sg13g2_buf_1 scan_hop_3 (.A(port_enable_3), .X(trunk_q_4));
 sg13g2_sdfrbpq_1 \gen_window[3].u_window_control.clock_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe3_window_open), .RESET_B(lrst_n), .SCD(trunk_q_3), .SCE(scan_en), .Q(port_enable_3));
 sg13g2_buf_1 scan_hop_4 (.A(store_enable), .X(trunk_q_5));
 sg13g2_sdfrbpq_1 store_gate_enable_q$_DFF_PP0_ (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_4), .SCE(scan_en), .Q(store_enable));
 sg13g2_buf_1 scan_hop_5 (.A(bank_enable), .X(trunk_q_6));
 sg13g2_sdfrbpq_1 \u_bridge_lclk.gate_enable_q$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_5), .SCE(scan_en), .Q(bank_enable));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[6]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_6), .SCE(scan_en), .Q(trunk_q_7));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[7]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_7), .SCE(scan_en), .Q(trunk_q_8));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[8]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_8), .SCE(scan_en), .Q(trunk_q_9));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[9]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_9), .SCE(scan_en), .Q(trunk_q_10));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[10]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_10), .SCE(scan_en), .Q(trunk_q_11));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[11]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_11), .SCE(scan_en), .Q(trunk_q_12));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[12]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_12), .SCE(scan_en), .Q(trunk_q_13));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[13]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_13), .SCE(scan_en), .Q(trunk_q_14));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[14]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_14), .SCE(scan_en), .Q(trunk_q_15));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[15]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_15), .SCE(scan_en), .Q(trunk_q_16));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[16]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_16), .SCE(scan_en), .Q(trunk_q_17));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[17]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_17), .SCE(scan_en), .Q(trunk_q_18));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[18]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_18), .SCE(scan_en), .Q(trunk_q_19));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[19]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_19), .SCE(scan_en), .Q(trunk_q_20));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[20]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_20), .SCE(scan_en), .Q(trunk_q_21));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[21]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_21), .SCE(scan_en), .Q(trunk_q_22));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[22]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_22), .SCE(scan_en), .Q(trunk_q_23));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[23]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_23), .SCE(scan_en), .Q(trunk_q_24));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[24]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_24), .SCE(scan_en), .Q(trunk_q_25));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[25]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_25), .SCE(scan_en), .Q(trunk_q_26));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[26]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_26), .SCE(scan_en), .Q(trunk_q_27));
 sg13g2_sdfrbpq_1 \gen_window[0].u_window_control.state_q[27]$_DFF_PP0_  (.CLK(lclk_root), .D(fe0_window_close), .RESET_B(lrst_n), .SCD(trunk_q_27), .SCE(scan_en), .Q(trunk_q_28));
 sg13g2_sdfrbpq_1 \u_merge.active_q$_DFF_PP0_  (.CLK(store_clock), .D(slow_data), .RESET_B(lrst_n), .SCD(trunk_q_28), .SCE(scan_en), .Q(trunk_q_29));
 sg13g2_sdfrbpq_1 \u_register_bank.pattern_q[0]$_DFF_PP0_  (.CLK(bank_clock), .D(rpt_ready), .RESET_B(lrst_n), .SCD(trunk_q_29), .SCE(scan_en), .Q(trunk_q_30));
 sg13g2_buf_1 scan_out_16 (.A(trunk_q_30), .X(scan_out[16]));

 // a path of 16 delay cells, longer than the lclk period
 assign path_0 = trunk_q_10;
 sg13g2_dlygate4sd3_1 path_delay_0 (.A(path_0), .X(path_1));
 sg13g2_dlygate4sd3_1 path_delay_1 (.A(path_1), .X(path_2));
 sg13g2_dlygate4sd3_1 path_delay_2 (.A(path_2), .X(path_3));
 sg13g2_dlygate4sd3_1 path_delay_3 (.A(path_3), .X(path_4));
 sg13g2_dlygate4sd3_1 path_delay_4 (.A(path_4), .X(path_5));
 sg13g2_dlygate4sd3_1 path_delay_5 (.A(path_5), .X(path_6));
 sg13g2_dlygate4sd3_1 path_delay_6 (.A(path_6), .X(path_7));
 sg13g2_dlygate4sd3_1 path_delay_7 (.A(path_7), .X(path_8));
 sg13g2_dlygate4sd3_1 path_delay_8 (.A(path_8), .X(path_9));
 sg13g2_dlygate4sd3_1 path_delay_9 (.A(path_9), .X(path_10));
 sg13g2_dlygate4sd3_1 path_delay_10 (.A(path_10), .X(path_11));
 sg13g2_dlygate4sd3_1 path_delay_11 (.A(path_11), .X(path_12));
 sg13g2_dlygate4sd3_1 path_delay_12 (.A(path_12), .X(path_13));
 sg13g2_dlygate4sd3_1 path_delay_13 (.A(path_13), .X(path_14));
 sg13g2_dlygate4sd3_1 path_delay_14 (.A(path_14), .X(path_15));
 sg13g2_dlygate4sd3_1 path_delay_15 (.A(path_15), .X(path_16));
 assign slow_data = path_16;

 // the hclk chain, 17
 sg13g2_sdfrbpq_1 \u_ahb_slave.state_q[0]$_DFF_PN0_  (.CLK(hclk_root), .D(ahb_hsel), .RESET_B(hrst_n), .SCD(scan_in[17]), .SCE(scan_en), .Q(fabric_q_1));
 sg13g2_sdfrbpq_1 \u_ahb_slave.state_q[1]$_DFF_PN0_  (.CLK(hclk_root), .D(ahb_hsel), .RESET_B(hrst_n), .SCD(fabric_q_1), .SCE(scan_en), .Q(fabric_q_2));
 sg13g2_buf_1 scan_out_17 (.A(fabric_q_2), .X(scan_out[17]));

 drd_port u_port0 (.lclk(port_clock_0), .lrst_n(lrst_n), .clock_enable(port_enable_0), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[3:0]), .scan_out(scan_out[3:0]), .sample(fe0_sample));
 drd_port u_port1 (.lclk(port_clock_1), .lrst_n(lrst_n), .clock_enable(port_enable_1), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[7:4]), .scan_out(scan_out[7:4]), .sample(fe1_sample));
 drd_port u_port2 (.lclk(port_clock_2), .lrst_n(lrst_n), .clock_enable(port_enable_2), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[11:8]), .scan_out(scan_out[11:8]), .sample(fe2_sample));
 drd_port u_port3 (.lclk(port_clock_3), .lrst_n(lrst_n), .clock_enable(port_enable_3), .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in[15:12]), .scan_out(scan_out[15:12]), .sample(fe3_sample));
endmodule
