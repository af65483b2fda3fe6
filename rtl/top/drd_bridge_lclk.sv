module drd_bridge_lclk (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       request,
  output logic       acknowledge,

  input  logic       write,
  input  logic [8:2] address,
  input  logic       store_clear_bit,

  output logic       bank_access,
  output logic       bank_gate_enable,
  output logic       store_clear_start
);

  localparam logic [8:2] STORE_WORD = 7'h43;

  logic request_sync;
  logic access_q;
  logic copy_q;
  logic acknowledge_q;
  logic gate_enable_q;
  logic start;

  drd_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  assign start = request_sync & ~access_q & ~copy_q & ~acknowledge_q;

  // the second bank edge loads the partition boundary registers. a request
  // withdrawn by hrst_n before then gets no acknowledge, so no stale pulse can
  // meet the first request after that reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_q <= 1'b0;
      copy_q <= 1'b0;
      acknowledge_q <= 1'b0;
      gate_enable_q <= 1'b0;
    end else begin
      access_q <= start;
      copy_q <= access_q;
      acknowledge_q <= (copy_q | acknowledge_q) & request_sync;
      gate_enable_q <= start | access_q;
    end
  end

  // a clear of STORE's overflow or high-water flag opens the store's gate
  // for the edge that clears it
  assign store_clear_start = start & write & (address == STORE_WORD) & store_clear_bit;

  assign acknowledge = acknowledge_q;
  assign bank_access = access_q;
  assign bank_gate_enable = gate_enable_q;

endmodule
