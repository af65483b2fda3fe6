// The SystemVerilog front end has no global clock, so the clock and the
// first-step flag are made here and read with the Verilog front end.
module fine_timing_sum_clock (
  output reg clk,
  output reg start
);

  initial start = 1'b1;

  always @($global_clock) begin
    clk <= !clk;
    start <= 1'b0;
  end

endmodule
