module drd_port_correlator
  import drd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [SAMPLE_BUS_BITS-1:0]          ingress_sample,
  input  logic [7:0]                          ingress_magnitude,
  input  logic                                ingress_valid,
  input  logic                                ingress_last,
  input  logic [15:0]                         tap_enable,
  input  logic [15:0]                         tap_negate,
  input  logic [4:0]                          zero_count,
  input  logic [7:0]                          threshold,
  input  logic [2:0]                          energy_shift,
  output logic [SAMPLES-1:0][METRIC_BITS-1:0] metric,
  output logic                                metric_valid,
  output logic                                metric_last
);

  localparam int TAPS = 16;
  localparam int GROUPS = 4;
  localparam int GROUP_TAPS = TAPS / GROUPS;
  localparam int HISTORY = 2 * (TAPS - 1);
  localparam int SPAN = HISTORY + SAMPLES;
  localparam logic signed [13:0] METRIC_LIMIT = 14'sd1023;

  logic [HISTORY*SAMPLE_BITS-1:0] history;
  logic [SPAN*SAMPLE_BITS-1:0]    span;

  logic signed [6:0]  partial_sum [SAMPLES][GROUPS];
  logic signed [6:0]  partial_sum_next [SAMPLES][GROUPS];
  logic [11:0]        energy;
  logic               partial_valid;
  logic               partial_last;

  logic signed [8:0]  correlation [SAMPLES];
  logic signed [8:0]  correlation_next [SAMPLES];
  logic signed [12:0] limit;
  logic               sum_valid;
  logic               sum_last;

  logic [SAMPLES-1:0][METRIC_BITS-1:0] metric_next;

  logic [3:0]         tap_sample;
  logic [3:0]         tap_value;
  logic signed [12:0] energy_error;
  logic signed [12:0] energy_step;
  logic [11:0]        energy_next;
  logic [19:0]        energy_product;
  logic signed [20:0] limit_scaled;
  logic signed [12:0] limit_next;
  logic signed [13:0] difference;

  // The taps use the ones' complement of a negated sample. The missing +1 per
  // negated tap is the working set's zero count, which is folded into the
  // threshold once per cycle instead of into every sum.
  assign span = {ingress_sample, history};

  // stage 1, partial sums of four taps
  always_comb begin
    tap_sample = '0;
    tap_value = '0;
    for (int a = 0; a < SAMPLES; a++) begin
      for (int g = 0; g < GROUPS; g++) begin
        partial_sum_next[a][g] = '0;
        for (int i = 0; i < GROUP_TAPS; i++) begin
          tap_sample = span[SAMPLE_BITS*(HISTORY+a-2*(GROUP_TAPS*g+i)) +: SAMPLE_BITS];
          tap_value = (tap_sample ^ {4{tap_negate[GROUP_TAPS*g+i]}}) & {4{tap_enable[GROUP_TAPS*g+i]}};
          partial_sum_next[a][g] = partial_sum_next[a][g] + {{3{tap_value[3]}}, tap_value};
        end
      end
    end
  end

  // stage 1, burst energy
  assign energy_error = $signed({1'b0, ingress_magnitude, 4'd0}) - $signed({1'b0, energy});
  assign energy_step = energy_error >>> energy_shift;
  assign energy_next = 12'($signed({1'b0, energy}) + energy_step);

  always_ff @(posedge clk) begin
    history <= span[SPAN*SAMPLE_BITS-1:SAMPLES*SAMPLE_BITS];
    partial_sum <= partial_sum_next;
    if (ingress_valid) begin
      energy <= energy_next;
    end else begin
      energy <= '0;
    end
  end

  // stage 2, alignment sums and threshold
  always_comb begin
    for (int a = 0; a < SAMPLES; a++) begin
      correlation_next[a] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        correlation_next[a] = correlation_next[a] + {{2{partial_sum[a][g][6]}}, partial_sum[a][g]};
      end
    end
  end

  assign energy_product = 20'(energy) * 20'(threshold);
  assign limit_scaled = $signed({1'b0, energy_product}) - $signed({5'd0, zero_count, 11'd0});
  assign limit_next = 13'(limit_scaled >>> 8);

  always_ff @(posedge clk) begin
    correlation <= correlation_next;
    limit <= limit_next;
  end

  // stage 3, clamped metric
  always_comb begin
    difference = '0;
    for (int a = 0; a < SAMPLES; a++) begin
      difference = {{2{correlation[a][8]}}, correlation[a], 3'd0} - {limit[12], limit};
      if (!sum_valid || difference < 0) begin
        metric_next[a] = '0;
      end else if (difference > METRIC_LIMIT) begin
        metric_next[a] = '1;
      end else begin
        metric_next[a] = difference[METRIC_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

  // pipeline control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
      metric_valid <= 1'b0;
      metric_last <= 1'b0;
    end else begin
      partial_valid <= ingress_valid;
      partial_last <= ingress_last;
      sum_valid <= partial_valid;
      sum_last <= partial_last;
      metric_valid <= sum_valid;
      metric_last <= sum_last;
    end
  end

endmodule
