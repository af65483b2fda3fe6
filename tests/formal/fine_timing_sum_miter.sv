module fine_timing_sum_miter
  import drd_pkg::*;
(
  input  logic                       rst_n,
  input  logic                       queue_empty,
  input  logic [CYCLE_BITS-1:0]      head_cycle,
  input  logic [ALIGN_BITS-1:0]      head_alignment,
  input  logic                       head_same_cycle,
  input  logic [ALIGN_BITS-1:0]      head_second_alignment,
  input  logic                       head_last,
  input  logic [15:0]                tap_enable,
  input  logic [15:0]                tap_negate,
  input  logic [SAMPLE_BUS_BITS-1:0] ring_data
);

  logic                     clk;
  logic                     start;

  logic                     original_read_enable;
  logic [7:0]               original_read_address;
  logic                     original_valid;
  logic [FRACTION_BITS-1:0] original_fraction;
  logic [POWER_BITS-1:0]    original_power;
  logic [POWER_BITS-1:0]    original_second_power;

  logic                     mutant_read_enable;
  logic [7:0]               mutant_read_address;
  logic                     mutant_valid;
  logic [FRACTION_BITS-1:0] mutant_fraction;
  logic [POWER_BITS-1:0]    mutant_power;
  logic [POWER_BITS-1:0]    mutant_second_power;

  logic                     before_clear;

  // gated clocks run under multiclock on from the global clock, with the gate latches kept
  fine_timing_sum_clock u_clock (
    .clk(clk),
    .start(start)
  );

  // both copies in function mode
  drd_port_fine_timing original (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .queue_empty(queue_empty),
    .head_cycle(head_cycle),
    .head_alignment(head_alignment),
    .head_same_cycle(head_same_cycle),
    .head_second_alignment(head_second_alignment),
    .head_last(head_last),
    .tap_enable(tap_enable),
    .tap_negate(tap_negate),
    .ring_data(ring_data),
    .ring_read_enable(original_read_enable),
    .ring_read_address(original_read_address),
    .result_valid(original_valid),
    .result_fraction(original_fraction),
    .result_power(original_power),
    .result_second_power(original_second_power)
  );

  drd_port_fine_timing_mutant mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .queue_empty(queue_empty),
    .head_cycle(head_cycle),
    .head_alignment(head_alignment),
    .head_same_cycle(head_same_cycle),
    .head_second_alignment(head_second_alignment),
    .head_last(head_last),
    .tap_enable(tap_enable),
    .tap_negate(tap_negate),
    .ring_data(ring_data),
    .ring_read_enable(mutant_read_enable),
    .ring_read_address(mutant_read_address),
    .result_valid(mutant_valid),
    .result_fraction(mutant_fraction),
    .result_power(mutant_power),
    .result_second_power(mutant_second_power)
  );

  // common start state
  always_comb begin
    if (start) begin
      assume (mutant.running == original.running);
      assume (mutant.step == original.step);
      assume (mutant.ring_read_enable == original.ring_read_enable);
      assume (mutant.result_valid == original.result_valid);
      assume (mutant.ring_read_address == original.ring_read_address);
      assume (mutant.u_sum_gate.enable_latched == original.u_sum_gate.enable_latched);
      assume (mutant.u_divide_gate.enable_latched == original.u_divide_gate.enable_latched);
      assume (mutant.buffer == original.buffer);
      assume (mutant.correlation_before == original.correlation_before);
      assume (mutant.correlation_center == original.correlation_center);
      assume (mutant.correlation_after == original.correlation_after);
      assume (mutant.power_center == original.power_center);
      assume (mutant.power_second == original.power_second);
      assume (mutant.divide_negative == original.divide_negative);
      assume (mutant.divide_zero == original.divide_zero);
      assume (mutant.divide_saturated == original.divide_saturated);
      assume (mutant.divide_remainder == original.divide_remainder);
      assume (mutant.divide_divisor == original.divide_divisor);
      assume (mutant.divide_quotient == original.divide_quotient);
    end
  end

  // outputs
  always_comb begin
    output_read_enable: assert (mutant_read_enable == original_read_enable);
    output_read_address: assert (mutant_read_address == original_read_address);
    output_valid: assert (mutant_valid == original_valid);
    output_fraction: assert (mutant_fraction == original_fraction);
    output_power: assert (mutant_power == original_power);
    output_second_power: assert (mutant_second_power == original_second_power);
  end

  // Every register agrees in both copies, except that correlation_after may
  // differ from the edge of step 3 until step 4 clears it. A reset in between
  // leaves the difference in idle until the next entry reaches step 4,
  // because the sums have no reset.
  assign before_clear = (original.step <= original.STEP_CLEAR) && (original.running || (original.step == '0));

  always_comb begin
    state_running: assert (mutant.running == original.running);
    state_step: assert (mutant.step == original.step);
    state_read_enable: assert (mutant.ring_read_enable == original.ring_read_enable);
    state_valid: assert (mutant.result_valid == original.result_valid);
    state_read_address: assert (mutant.ring_read_address == original.ring_read_address);
    state_sum_gate: assert (mutant.u_sum_gate.enable_latched == original.u_sum_gate.enable_latched);
    state_divide_gate: assert (mutant.u_divide_gate.enable_latched == original.u_divide_gate.enable_latched);
    state_buffer: assert (mutant.buffer == original.buffer);
    state_correlation_before: assert (mutant.correlation_before == original.correlation_before);
    state_correlation_center: assert (mutant.correlation_center == original.correlation_center);
    state_power_center: assert (mutant.power_center == original.power_center);
    state_power_second: assert (mutant.power_second == original.power_second);
    state_divide_negative: assert (mutant.divide_negative == original.divide_negative);
    state_divide_zero: assert (mutant.divide_zero == original.divide_zero);
    state_divide_saturated: assert (mutant.divide_saturated == original.divide_saturated);
    state_divide_remainder: assert (mutant.divide_remainder == original.divide_remainder);
    state_divide_divisor: assert (mutant.divide_divisor == original.divide_divisor);
    state_divide_quotient: assert (mutant.divide_quotient == original.divide_quotient);
    if (!before_clear) begin
      state_correlation_after: assert (mutant.correlation_after == original.correlation_after);
    end
  end

endmodule
