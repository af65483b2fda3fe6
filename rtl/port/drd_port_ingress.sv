module drd_port_ingress
  import drd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  input  logic                       window_end,
  input  logic [SAMPLE_BUS_BITS-1:0] sample,
  output logic [SAMPLE_BUS_BITS-1:0] ingress_sample,
  output logic [7:0]                 ingress_magnitude,
  output logic                       ingress_valid,
  output logic                       ingress_last,
  output logic [7:0]                 ingress_address,
  output logic                       short_window,
  output logic                       truncated
);

  localparam logic [CYCLE_BITS-1:0] FINAL_CYCLE = '1;
  localparam logic [CYCLE_BITS-1:0] SHORT_LAST_CYCLE = CYCLE_BITS'(SHORT_WINDOW_CYCLES - 1);

  logic                       start_delayed;
  logic                       south_start;
  logic                       window_open;
  logic                       end_taken;
  logic [SAMPLE_BUS_BITS-1:0] south_sample;
  logic                       south_valid;
  logic                       south_last;
  logic [CYCLE_BITS-1:0]      south_cycle;

  logic                       end_now;
  logic                       length_reached;
  logic                       south_valid_next;
  logic [3:0]                 magnitude [SAMPLES];
  logic [7:0]                 magnitude_sum;

  // window framing
  assign end_now = window_end && window_open;
  assign length_reached = south_valid && !south_last && !end_taken && (south_cycle == FINAL_CYCLE - 1'b1);
  assign south_valid_next = south_start || (south_valid && !south_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      south_start <= 1'b0;
      window_open <= 1'b0;
      end_taken <= 1'b0;
      south_valid <= 1'b0;
      south_last <= 1'b0;
      south_cycle <= '0;
      short_window <= 1'b0;
      truncated <= 1'b0;
      ingress_valid <= 1'b0;
      ingress_last <= 1'b0;
    end else begin
      start_delayed <= start;
      south_start <= start_delayed;
      end_taken <= end_now;

      if (start) begin
        window_open <= 1'b1;
      end else if (end_now || length_reached) begin
        window_open <= 1'b0;
      end

      south_valid <= south_valid_next;
      south_last <= south_valid_next && (end_taken || length_reached);

      if (south_start) begin
        south_cycle <= '0;
      end else if (south_valid) begin
        south_cycle <= south_cycle + 1'b1;
      end

      if (start) begin
        short_window <= 1'b0;
        truncated <= 1'b0;
      end else begin
        if (south_valid && south_last && (south_cycle < SHORT_LAST_CYCLE)) begin
          short_window <= 1'b1;
        end
        if (length_reached) begin
          truncated <= 1'b1;
        end
      end

      ingress_valid <= south_valid;
      ingress_last <= south_last;
    end
  end

  // magnitude sum for the energy filter
  always_comb begin
    magnitude_sum = '0;
    for (int i = 0; i < SAMPLES; i++) begin
      magnitude[i] = south_sample[SAMPLE_BITS*i+3] ? (~south_sample[SAMPLE_BITS*i +: SAMPLE_BITS] + 4'd1) : south_sample[SAMPLE_BITS*i +: SAMPLE_BITS];
      magnitude_sum = magnitude_sum + {4'd0, magnitude[i]};
    end
  end

  // south band and ingress registers
  // A sample is used only when it is captured with south_valid_next high,
  // both as the ingress sample and for the energy filter, so the bus is held
  // at zero in every other cycle. The front ends keep the sample bus moving
  // between windows, and the band's flops and hold buffers would follow it.
  always_ff @(posedge clk) begin
    south_sample <= sample & {SAMPLE_BUS_BITS{south_valid_next}};
    ingress_sample <= south_sample & {SAMPLE_BUS_BITS{south_valid}};
    ingress_magnitude <= magnitude_sum;
    ingress_address <= south_cycle[7:0];
  end

endmodule
