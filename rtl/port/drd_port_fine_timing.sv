module drd_port_fine_timing
  import drd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       queue_empty,
  input  logic [CYCLE_BITS-1:0]      head_cycle,
  input  logic [ALIGN_BITS-1:0]      head_alignment,
  input  logic                       head_same_cycle,
  input  logic [ALIGN_BITS-1:0]      head_second_alignment,
  input  logic                       head_last,
  input  logic [15:0]                tap_enable,
  input  logic [15:0]                tap_negate,
  input  logic [SAMPLE_BUS_BITS-1:0] ring_data,
  output logic                       ring_read_enable,
  output logic [7:0]                 ring_read_address,
  output logic                       result_valid,
  output logic [FRACTION_BITS-1:0]   result_fraction,
  output logic [POWER_BITS-1:0]      result_power,
  output logic [POWER_BITS-1:0]      result_second_power
);

  // Steps of one entry. Words c-2 to c+1 are read in steps 0 to 3 and reach
  // the buffer at the end of steps 3 to 6. Two taps of every sum are added
  // in each of steps 5 to 12, the oldest first. The division runs in steps
  // 13 to 20, and the result is written back in step 21.
  localparam logic [4:0] STEP_READ_LAST = 5'd3;
  localparam logic [4:0] STEP_LOAD_FIRST = 5'd3;
  localparam logic [4:0] STEP_CLEAR = 5'd4;
  localparam logic [4:0] STEP_SUM_FIRST = 5'd5;
  localparam logic [4:0] STEP_SUM_LAST = 5'd12;
  localparam logic [4:0] STEP_SETUP = 5'd13;
  localparam logic [4:0] STEP_CLAMP = 5'd14;
  localparam logic [4:0] STEP_DIVIDE_LAST = 5'd20;
  localparam logic [4:0] STEP_RESULT = 5'd21;

  // The buffer shifts down by four samples every cycle, and each word lands
  // four slots lower than the word before it, so slot s holds sample
  // s + 4 * (steps since the first load) of the four words. Slots below 5
  // and above 51 never hold a sample that a sum needs.
  localparam int WORDS = 4;
  localparam int SLOT_LOW = 5;
  localparam int SLOT_HIGH = 51;
  localparam int SLOTS = SLOT_HIGH - SLOT_LOW + 1;
  localparam int SHIFT = 4;
  localparam int NEAR_FIRST = 5;
  localparam int SECOND_FIRST = 6;
  localparam int LAST_WORD_SLOT = 48;

  logic                                    running;
  logic [4:0]                              step;
  logic                                    sum_clk;
  logic                                    divide_clk;

  logic [SLOTS-1:0][SAMPLE_BITS-1:0]       buffer;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]       buffer_next;
  logic [WORDS-1:0]                        load_word;
  logic                                    word_in_window;
  logic [SAMPLE_BUS_BITS-1:0]              ring_word;

  logic [4:0][SAMPLE_BITS-1:0]             near_taps;
  logic [2:0][SAMPLE_BITS-1:0]             second_taps;
  logic [2:0]                              tap_pair;
  logic                                    enable_high;
  logic                                    enable_low;
  logic                                    negate_high;
  logic                                    negate_low;
  logic [SAMPLE_BITS-1:0]                  before_high;
  logic [SAMPLE_BITS-1:0]                  center_high;
  logic [SAMPLE_BITS-1:0]                  shared_sample;
  logic [SAMPLE_BITS-1:0]                  center_low;
  logic [SAMPLE_BITS-1:0]                  after_low;
  logic [SAMPLE_BITS-1:0]                  second_high;
  logic [SAMPLE_BITS-1:0]                  second_low;

  logic signed [8:0]                       correlation_before;
  logic signed [8:0]                       correlation_center;
  logic signed [8:0]                       correlation_after;
  logic [POWER_BITS-1:0]                   power_center;
  logic [POWER_BITS-1:0]                   power_second;

  logic signed [9:0]                       numerator;
  logic signed [10:0]                      denominator;
  logic                                    divide_negative;
  logic                                    divide_zero;
  logic                                    divide_saturated;
  logic [9:0]                              divide_remainder;
  logic [9:0]                              divide_divisor;
  logic [5:0]                              divide_quotient;
  logic [10:0]                             remainder_doubled;
  logic [6:0]                              offset_magnitude;
  logic [7:0]                              offset;

  function automatic logic signed [4:0] weighted(input logic [SAMPLE_BITS-1:0] value, input logic enable, input logic negate);
    logic signed [4:0] wide;
    wide = {value[SAMPLE_BITS-1], value};
    if (!enable) begin
      return '0;
    end
    return negate ? -wide : wide;
  endfunction

  function automatic logic [6:0] squared(input logic [SAMPLE_BITS-1:0] value, input logic enable);
    logic signed [4:0] wide;
    logic [6:0]        product;
    wide = {value[SAMPLE_BITS-1], value};
    product = wide * wide;
    return enable ? product : '0;
  endfunction

  // entry sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      ring_read_enable <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (!running) begin
        running <= !queue_empty;
        step <= '0;
      end else if (step == STEP_RESULT) begin
        running <= 1'b0;
      end else begin
        step <= step + 1'b1;
      end
      ring_read_enable <= running && (step <= STEP_READ_LAST);
      result_valid <= running && (step == STEP_DIVIDE_LAST);
    end
  end

  // step clocks
  // The buffer and the sums are clocked from the first load to the last
  // sum. The buffer drains after that in the ungated design, but every slot
  // that a sum reads is loaded again before it is read, so the held samples
  // are never used.
  drd_clock_gate u_sum_gate (
    .clk(clk),
    .enable(running && (step >= STEP_LOAD_FIRST) && (step <= STEP_SUM_LAST)),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // The read address is used only with the read enable, which follows it
  // from a running cycle.
  drd_clock_gate u_divide_gate (
    .clk(clk),
    .enable(running),
    .test_enable(scan_en),
    .gated_clk(divide_clk)
  );

  always_ff @(posedge divide_clk) begin
    ring_read_address <= head_cycle[7:0] + {6'd0, step[1:0]} - 8'd2;
  end

  // ring words outside the window load as zero
  always_comb begin
    for (int k = 0; k < WORDS; k++) begin
      load_word[k] = running && (step == STEP_LOAD_FIRST + 5'(k));
    end
    word_in_window = (load_word[0] && (head_cycle >= CYCLE_BITS'(2))) || (load_word[1] && (head_cycle != '0)) || load_word[2] || (load_word[3] && !head_last);
    ring_word = ring_data & {SAMPLE_BUS_BITS{word_in_window}};
  end

  always_comb begin
    for (int s = SLOT_LOW; s <= SLOT_HIGH; s++) begin
      if (load_word[0] && (s < SAMPLES)) begin
        buffer_next[s-SLOT_LOW] = ring_word[SAMPLE_BITS*s +: SAMPLE_BITS];
      end else if (load_word[1] && (s >= 16) && (s < 16 + SAMPLES)) begin
        buffer_next[s-SLOT_LOW] = ring_word[SAMPLE_BITS*(s-16) +: SAMPLE_BITS];
      end else if (load_word[2] && (s >= 32)) begin
        buffer_next[s-SLOT_LOW] = ring_word[SAMPLE_BITS*(s-32) +: SAMPLE_BITS];
      end else if (load_word[3] && (s == LAST_WORD_SLOT)) begin
        buffer_next[s-SLOT_LOW] = ring_word[SAMPLE_BITS-1:0];
      end else if (s + SHIFT <= SLOT_HIGH) begin
        buffer_next[s-SLOT_LOW] = buffer[s+SHIFT-SLOT_LOW];
      end else begin
        buffer_next[s-SLOT_LOW] = '0;
      end
    end
  end

  always_ff @(posedge sum_clk) begin
    buffer <= buffer_next;
  end

  // tap samples
  // Slots 5+a to 9+a hold the samples for taps 2p+1 and 2p of C(n-1), C(n)
  // and C(n+1), and slots 6+a2 and 8+a2 those of the second peak's power.
  assign near_taps = buffer[6'(NEAR_FIRST - SLOT_LOW) + {1'b0, head_alignment} +: 5];
  assign second_taps = buffer[6'(SECOND_FIRST - SLOT_LOW) + {1'b0, head_second_alignment} +: 3];
  assign before_high = near_taps[0];
  assign center_high = near_taps[1];
  assign shared_sample = near_taps[2];
  assign center_low = near_taps[3];
  assign after_low = near_taps[4];
  assign second_high = second_taps[0];
  assign second_low = second_taps[2];

  assign tap_pair = 3'(STEP_SUM_LAST - step);
  assign enable_high = tap_enable[{tap_pair, 1'b1}];
  assign enable_low = tap_enable[{tap_pair, 1'b0}];
  assign negate_high = tap_negate[{tap_pair, 1'b1}];
  assign negate_low = tap_negate[{tap_pair, 1'b0}];

  // sums
  always_ff @(posedge sum_clk) begin
    if (running && (step == STEP_CLEAR)) begin
      correlation_before <= '0;
      correlation_center <= '0;
      correlation_after <= '0;
      power_center <= '0;
      power_second <= '0;
    end else if (running && (step >= STEP_SUM_FIRST) && (step <= STEP_SUM_LAST)) begin
      correlation_before <= correlation_before + 9'(weighted(before_high, enable_high, negate_high)) + 9'(weighted(shared_sample, enable_low, negate_low));
      correlation_center <= correlation_center + 9'(weighted(center_high, enable_high, negate_high)) + 9'(weighted(center_low, enable_low, negate_low));
      correlation_after <= correlation_after + 9'(weighted(shared_sample, enable_high, negate_high)) + 9'(weighted(after_low, enable_low, negate_low));
      power_center <= power_center + POWER_BITS'(squared(center_high, enable_high)) + POWER_BITS'(squared(center_low, enable_low));
      power_second <= power_second + POWER_BITS'(squared(second_high, enable_high)) + POWER_BITS'(squared(second_low, enable_low));
    end
  end

  // division
  assign numerator = {correlation_after[8], correlation_after} - {correlation_before[8], correlation_before};
  assign denominator = {correlation_center[8], correlation_center, 1'b0} - {{2{correlation_before[8]}}, correlation_before} - {{2{correlation_after[8]}}, correlation_after};
  assign remainder_doubled = {divide_remainder, 1'b0};

  always_ff @(posedge divide_clk) begin
    if (running && (step == STEP_SETUP)) begin
      divide_negative <= numerator < 0;
      divide_remainder <= (numerator < 0) ? 10'(-numerator) : 10'(numerator);
      divide_zero <= denominator <= 0;
      divide_divisor <= denominator[9:0];
      divide_quotient <= '0;
    end else if (running && (step == STEP_CLAMP)) begin
      divide_saturated <= divide_remainder >= divide_divisor;
    end else if (running && (step > STEP_CLAMP) && (step <= STEP_DIVIDE_LAST)) begin
      if (remainder_doubled >= {1'b0, divide_divisor}) begin
        divide_remainder <= 10'(remainder_doubled - {1'b0, divide_divisor});
        divide_quotient <= {divide_quotient[4:0], 1'b1};
      end else begin
        divide_remainder <= remainder_doubled[9:0];
        divide_quotient <= {divide_quotient[4:0], 1'b0};
      end
    end
  end

  // result
  always_comb begin
    if (divide_zero) begin
      offset_magnitude = '0;
    end else if (divide_saturated) begin
      offset_magnitude = 7'd64;
    end else begin
      offset_magnitude = {1'b0, divide_quotient};
    end
    offset = divide_negative ? -{1'b0, offset_magnitude} : {1'b0, offset_magnitude};
  end

  assign result_fraction = {head_alignment[0], 7'd0} + offset;
  assign result_power = power_center;
  assign result_second_power = head_same_cycle ? power_second : '0;

endmodule
