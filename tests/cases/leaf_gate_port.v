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
 wire picker_clock;
 wire picker_enable;

 // the regional gate, and a leaf gate below it whose enable is launched behind it
 sg13g2_slgcp_1 \u_clock_gate.u_cell  (.CLK(lclk), .GATE(clock_enable), .SCE(scan_en), .GCLK(gated));
 sg13g2_dfrbpq_1 \u_picker.enable_q$_DFF_PP0_  (.CLK(gated), .D(window_start), .RESET_B(lrst_n), .Q(picker_enable));
 sg13g2_slgcp_1 \u_picker.u_clock_gate.u_cell  (.CLK(gated), .GATE(picker_enable), .SCE(scan_en), .GCLK(picker_clock));

 // two flops on the regional branch, eight behind the leaf gate
 sg13g2_dfrbpq_1 \u_ingress.south_sample[0]$_DFF_P_  (.CLK(gated), .D(sample[0]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_ingress.south_sample[1]$_DFF_P_  (.CLK(gated), .D(sample[1]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[0]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[2]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[1]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[3]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[2]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[4]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[3]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[5]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[4]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[6]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[5]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[7]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[6]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[8]), .RESET_B(lrst_n), .Q());
 sg13g2_dfrbpq_1 \u_picker.best_q[7]$_DFF_PP0_  (.CLK(picker_clock), .D(sample[9]), .RESET_B(lrst_n), .Q());
endmodule
