module drd_port (busy,
    cand_last,
    cand_ready,
    cand_request,
    cand_valid,
    clock_enable,
    event_list_drop,
    event_queue_full,
    lclk,
    lrst_n,
    scan_en,
    test_mode,
    window_end,
    window_start,
    cand_data,
    cfg_energy_shift,
    cfg_length,
    cfg_pattern,
    cfg_threshold,
    sample,
    scan_in,
    scan_out);
 output busy;
 output cand_last;
 input cand_ready;
 output cand_request;
 output cand_valid;
 input clock_enable;
 output event_list_drop;
 output event_queue_full;
 input lclk;
 input lrst_n;
 input scan_en;
 input test_mode;
 input window_end;
 input window_start;
 output [73:0] cand_data;
 input [2:0] cfg_energy_shift;
 input [3:0] cfg_length;
 input [15:0] cfg_pattern;
 input [7:0] cfg_threshold;
 input [79:0] sample;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire gated;
 wire tie_low;

 sg13g2_tielo tie (.L_LO(tie_low));
 sg13g2_slgcp_1 \u_clock_gate.u_cell  (.CLK(lclk), .GATE(clock_enable), .SCE(scan_en), .GCLK(gated));
 sg13g2_sdfrbpq_1 \u_ingress.south_sample[0]$_DFF_P_  (.CLK(gated), .D(sample[0]), .RESET_B(lrst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(scan_out[0]));
 sg13g2_sdfrbpq_1 \u_ingress.south_sample[1]$_DFF_P_  (.CLK(gated), .D(sample[1]), .RESET_B(lrst_n), .SCD(scan_in[1]), .SCE(tie_low), .Q(scan_out[1]));
 sg13g2_sdfrbpq_1 \u_ingress.south_sample[2]$_DFF_P_  (.CLK(gated), .D(sample[2]), .RESET_B(lrst_n), .SCD(scan_in[2]), .SCE(scan_en), .Q(scan_out[2]));
 sg13g2_sdfrbpq_1 \u_ingress.south_sample[3]$_DFF_P_  (.CLK(gated), .D(sample[3]), .RESET_B(lrst_n), .SCD(scan_in[3]), .SCE(scan_en), .Q(scan_out[3]));
endmodule
