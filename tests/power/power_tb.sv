`timescale 1ns / 1ps

module power_tb;

  localparam int SPAN_CYCLES = 4090;

  drd_tb bench ();

  initial begin
    string dump_file;
    realtime start;

    if (!$value$plusargs("saif=%s", dump_file)) begin
      $display("ACTIVITY FAIL: no +saif file");
      $finish;
    end
    // with +idle every window stays closed, otherwise the span starts at
    // the first sample of the workload's windows
    if ($test$plusargs("idle")) begin
      force bench.dut.fe0_window_open = 1'b0;
      force bench.dut.fe1_window_open = 1'b0;
      force bench.dut.fe2_window_open = 1'b0;
      force bench.dut.fe3_window_open = 1'b0;
      @(posedge bench.lrst_n);
      repeat (64) @(posedge bench.lclk);
    end else begin
      @(posedge bench.fe_open[0]);
      repeat (6) @(posedge bench.lclk);
    end

    start = $realtime;
    $dumpfile(dump_file);
    $dumpvars(0, power_tb.bench.dut);
    repeat (SPAN_CYCLES) @(posedge bench.lclk);

    // the SAIF counts toggles from here but gives the whole run as its
    // duration, so the span in ps is printed for the duration to be set
    $display("ACTIVITY SPAN %0.0f", ($realtime - start) * 1000.0);
    $finish;
  end

endmodule
