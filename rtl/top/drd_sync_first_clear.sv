// Two-stage synchronizer behind a first stage that the sending domain's
// reset clears. The first stage takes the foreign level or is cleared
// asynchronously; the two stages after it change on clk alone, so logic on
// q sees a clear only on a clk edge, as it sees the level.
module drd_sync_first_clear #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             clear_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= d;
    end
  end

  always_ff @(posedge clk) begin
    stage2 <= stage1;
    stage3 <= stage2;
  end

  assign q = stage3;

endmodule
