`timescale 1ns / 1ps

module reset_tb;

  // the specification's minimum reset lengths
  localparam int LINE_RESET_CYCLES = 6;
  localparam int FABRIC_RESET_CYCLES = 3;
  localparam int WATCH_CYCLES = 40;

  logic lclk = 1'b0;
  logic hclk = 1'b0;
  logic lrst_n = 1'b1;
  logic hrst_n = 1'b1;
  logic [3:0][7:0] phase_preset;
  logic rpt_valid;
  logic rpt_last;
  logic ahb_hreadyout;
  logic ahb_hresp;
  bit watching = 1'b0;
  int unknowns = 0;

  always #4.0185 lclk = ~lclk;
  always #5.0 hclk = ~hclk;

  drd_top dut (
    .lclk(lclk),
    .hclk(hclk),
    .tclk(1'b0),
    .lrst_n(lrst_n),
    .hrst_n(hrst_n),
    .fe0_sample(80'd0),
    .fe0_window_open(1'b0),
    .fe0_window_close(1'b0),
    .fe0_phase_preset(phase_preset[0]),
    .fe1_sample(80'd0),
    .fe1_window_open(1'b0),
    .fe1_window_close(1'b0),
    .fe1_phase_preset(phase_preset[1]),
    .fe2_sample(80'd0),
    .fe2_window_open(1'b0),
    .fe2_window_close(1'b0),
    .fe2_phase_preset(phase_preset[2]),
    .fe3_sample(80'd0),
    .fe3_window_open(1'b0),
    .fe3_window_close(1'b0),
    .fe3_phase_preset(phase_preset[3]),
    .rpt_valid(rpt_valid),
    .rpt_data(),
    .rpt_last(rpt_last),
    .rpt_ready(1'b1),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd0),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(18'd0),
    .scan_out()
  );

  // control outputs sampled between the edges of their own clock
  always @(negedge lclk) begin
    if (watching && $isunknown({rpt_valid, rpt_last, phase_preset})) begin
      $error("unknown lclk control output: rpt_valid %b rpt_last %b phase_preset %h", rpt_valid, rpt_last, phase_preset);
      unknowns++;
    end
  end

  always @(negedge hclk) begin
    if (watching && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      $error("unknown hclk control output: ahb_hreadyout %b ahb_hresp %b", ahb_hreadyout, ahb_hresp);
      unknowns++;
    end
  end

  // both resets at their minimum lengths, released apart
  initial begin
    #1;
    lrst_n = 1'b0;
    hrst_n = 1'b0;
    fork
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #1 hrst_n = 1'b1;
      end
      begin
        repeat (LINE_RESET_CYCLES) @(posedge lclk);
        #2 lrst_n = 1'b1;
      end
    join
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge lclk);
    if (unknowns == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL: %0d samples with an unknown control output", unknowns);
    $finish;
  end

endmodule
