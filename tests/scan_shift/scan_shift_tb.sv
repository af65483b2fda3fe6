`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 18;
  localparam int EXTRA = 256;
  localparam int MAX_LENGTH = 4096;

  logic lclk = 1'b0;
  logic hclk = 1'b0;
  logic tclk = 1'b0;
  logic lrst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [17:0] scan_in = '0;
  wire [17:0] scan_out;
  bit line_running = 1'b1;
  bit fabric_running = 1'b1;

  always #4.0185 if (line_running) lclk = ~lclk;
  always #5.0 if (fabric_running) hclk = ~hclk;

  drd_top dut (
    .lclk(lclk),
    .hclk(hclk),
    .tclk(tclk),
    .lrst_n(lrst_n),
    .hrst_n(hrst_n),
    .fe0_sample(80'd0),
    .fe0_window_open(1'b0),
    .fe0_window_close(1'b0),
    .fe0_phase_preset(),
    .fe1_sample(80'd0),
    .fe1_window_open(1'b0),
    .fe1_window_close(1'b0),
    .fe1_phase_preset(),
    .fe2_sample(80'd0),
    .fe2_window_open(1'b0),
    .fe2_window_close(1'b0),
    .fe2_phase_preset(),
    .fe3_sample(80'd0),
    .fe3_window_open(1'b0),
    .fe3_window_close(1'b0),
    .fe3_phase_preset(),
    .rpt_valid(),
    .rpt_data(),
    .rpt_last(),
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
    .ahb_hreadyout(),
    .ahb_hresp(),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  initial begin
    string chains_file;
    int channel;
    int index;
    int chain_length;
    int inversions;
    int cycles;
    int failed;

    // chain lengths traced from the netlist
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("SCAN FAIL: no +chains file");
      $finish;
    end
    channel = $fopen(chains_file, "r");
    if (channel == 0) begin
      $display("SCAN FAIL: cannot read %s", chains_file);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    while ($fscanf(channel, "%d %d %d", index, chain_length, inversions) == 3) begin
      length[index] = chain_length;
      inverted[index] = inversions[0];
    end
    $fclose(channel);
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no usable length for chain %0d", chain);
        $finish;
      end
      if (length[chain] + EXTRA > cycles) cycles = length[chain] + EXTRA;
    end

    // function mode, reset, then idle with all windows closed
    repeat (10) @(posedge lclk);
    lrst_n = 1'b1;
    hrst_n = 1'b1;
    repeat (20) @(posedge lclk);

    // stop both clocks low before test_mode selects tclk
    @(negedge lclk);
    line_running = 1'b0;
    @(negedge hclk);
    fabric_running = 1'b0;
    #20;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20;

    // shift: inputs change with tclk low, outputs are read just before the
    // rising edge, so a chain of length L shows the bit from L edges earlier
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = 1'($urandom);
        scan_in[chain] = pattern[chain][cycle];
      end
      #15;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin
          if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
          mismatches[chain]++;
        end
      end
      #5 tclk = 1'b1;
      #20 tclk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("chain %0d length %0d: %0d bits compared, pass", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d length %0d: %0d of %0d bits wrong, first at shift %0d, FAIL", chain, length[chain],
                 mismatches[chain], cycles - length[chain], first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
