// Stands in for the wrapper of the kit's latch gate (sg13g2_slgcp_1), which
// the formal front end cannot read.
module drd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  always_latch begin
    if (!clk) begin
      enable_latched = enable || test_enable;
    end
  end

  assign gated_clk = clk && enable_latched;

endmodule
