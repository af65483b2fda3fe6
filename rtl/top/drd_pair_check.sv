module drd_pair_check
  import drd_pkg::*;
#(
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic [7:0]            spacing,
  input  logic [7:0]            ratio,

  input  logic                  pair_valid,
  input  logic                  pair_self,
  input  logic                  pair_enable,
  input  logic                  pair_known,
  input  logic [INDEX_BITS-1:0] pair_first,
  input  logic [INDEX_BITS-1:0] pair_second,
  input  logic [CYCLE_BITS-1:0] cycle_a,
  input  logic [ALIGN_BITS-1:0] align_a,
  input  logic [CYCLE_BITS-1:0] cycle_b,
  input  logic [ALIGN_BITS-1:0] align_b,
  input  logic [POWER_BITS-1:0] power_a,
  input  logic [POWER_BITS-1:0] power_b,
  output logic                  busy,

  output logic                  result_valid,
  output logic                  result_self,
  output logic                  result_collide,
  output logic                  result_unknown,
  output logic [7:0]            result_spacing,
  output logic [INDEX_BITS-1:0] result_first,
  output logic [INDEX_BITS-1:0] result_second
);

  localparam int PRODUCT_BITS = POWER_BITS + 8;

  logic                  deltas_valid_q;
  logic                  deltas_self_q;
  logic                  deltas_enable_q;
  logic                  deltas_known_q;
  logic [INDEX_BITS-1:0] deltas_first_q;
  logic [INDEX_BITS-1:0] deltas_second_q;
  logic                  cycles_close_q;
  logic [4:0]            cycle_delta_q;
  logic [5:0]            align_delta_q;
  logic [POWER_BITS-1:0] power_max_q;
  logic [POWER_BITS-1:0] power_min_q;

  logic                  result_valid_q;
  logic                  result_self_q;
  logic                  result_collide_q;
  logic                  result_unknown_q;
  logic [7:0]            result_spacing_q;
  logic [INDEX_BITS-1:0] result_first_q;
  logic [INDEX_BITS-1:0] result_second_q;

  logic [CYCLE_BITS:0]     cycle_delta;
  logic                    cycles_close;
  logic                    a_stronger;
  logic signed [10:0]      time_delta;
  logic [9:0]              distance;
  logic                    near;
  logic [PRODUCT_BITS-1:0] ratio_product;
  logic [POWER_BITS+3:0]   scaled_max;
  logic                    power_match;
  logic                    collide;

  // pairs whose cycles differ by more than -16 to 15 are over 255 samples
  // apart, so only five bits of the cycle difference go on
  assign cycle_delta = {1'b0, cycle_a} - {1'b0, cycle_b};
  assign cycles_close = (cycle_delta[CYCLE_BITS:4] == '0) | (cycle_delta[CYCLE_BITS:4] == '1);
  assign a_stronger = power_a >= power_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deltas_valid_q <= 1'b0;
    end else begin
      deltas_valid_q <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    deltas_self_q <= pair_self;
    deltas_enable_q <= pair_enable;
    deltas_known_q <= pair_known;
    deltas_first_q <= pair_first;
    deltas_second_q <= pair_second;
    cycles_close_q <= cycles_close;
    cycle_delta_q <= cycle_delta[4:0];
    align_delta_q <= {1'b0, align_a} - {1'b0, align_b};
    power_max_q <= a_stronger ? power_a : power_b;
    power_min_q <= a_stronger ? power_b : power_a;
  end

  // spacing and power ratio
  assign time_delta = 11'(signed'(cycle_delta_q)) * 11'sd20 + 11'(signed'(align_delta_q));
  assign distance = time_delta[10] ? 10'(-time_delta) : time_delta[9:0];
  assign near = cycles_close_q & (distance[9:8] == 2'd0) & (distance[7:0] < spacing);
  assign ratio_product = ratio * power_min_q;
  assign scaled_max = {power_max_q, 4'b0};
  assign power_match = PRODUCT_BITS'(scaled_max) <= ratio_product;
  assign collide = deltas_enable_q & near & (power_match | ~deltas_known_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid_q <= 1'b0;
    end else begin
      result_valid_q <= deltas_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    result_self_q <= deltas_self_q;
    result_collide_q <= collide;
    result_unknown_q <= collide & ~deltas_known_q;
    result_spacing_q <= distance[7:0];
    result_first_q <= deltas_first_q;
    result_second_q <= deltas_second_q;
  end

  assign busy = deltas_valid_q | result_valid_q;
  assign result_valid = result_valid_q;
  assign result_self = result_self_q;
  assign result_collide = result_collide_q;
  assign result_unknown = result_unknown_q;
  assign result_spacing = result_spacing_q;
  assign result_first = result_first_q;
  assign result_second = result_second_q;

endmodule
