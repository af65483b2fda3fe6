module drd_port #(
  parameter int CANDIDATE_ENTRIES = drd_pkg::CANDIDATE_ENTRIES
) (
  input  logic                                lclk,
  input  logic                                lrst_n,
  input  logic                                clock_enable,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [3:0]                          scan_in,
  output logic [3:0]                          scan_out,
  input  logic                                window_start,
  input  logic                                window_end,
  input  logic [15:0]                         cfg_pattern,
  input  logic [3:0]                          cfg_length,
  input  logic [7:0]                          cfg_threshold,
  input  logic [2:0]                          cfg_energy_shift,
  input  logic [drd_pkg::SAMPLE_BUS_BITS-1:0] sample,
  output logic                                cand_request,
  input  logic                                cand_ready,
  output logic                                cand_valid,
  output logic [drd_pkg::CAND_BITS-1:0]       cand_data,
  output logic                                cand_last,
  output logic                                busy,
  output logic                                event_list_drop,
  output logic                                event_queue_full
);

  logic                                       clk;

  logic                                       start;
  logic                                       window_end_registered;
  logic [15:0]                                tap_enable;
  logic [15:0]                                tap_negate;
  logic [4:0]                                 zero_count;
  logic [7:0]                                 threshold;
  logic [2:0]                                 energy_shift;

  logic [drd_pkg::SAMPLE_BUS_BITS-1:0]        ingress_sample;
  logic [7:0]                                 ingress_magnitude;
  logic                                       ingress_valid;
  logic                                       ingress_last;
  logic [7:0]                                 ingress_address;
  logic                                       short_window;
  logic                                       truncated;

  logic [drd_pkg::SAMPLES-1:0][drd_pkg::METRIC_BITS-1:0] metric;
  logic                                       metric_valid;
  logic                                       metric_last;

  logic                                       candidate_valid;
  logic [drd_pkg::METRIC_BITS-1:0]            candidate_metric;
  logic [drd_pkg::CYCLE_BITS-1:0]             candidate_cycle;
  logic [drd_pkg::ALIGN_BITS-1:0]             candidate_alignment;
  logic                                       candidate_same_cycle;
  logic [drd_pkg::ALIGN_BITS-1:0]             candidate_second_alignment;
  logic                                       end_marker;

  logic                                       accepted;
  logic                                       lost;
  logic                                       list_nonempty;
  logic [drd_pkg::RANK_BITS-1:0]              read_index;
  logic [drd_pkg::CAND_BITS-1:0]              read_data;
  logic                                       read_last;

  logic                                       queue_full;
  logic                                       queue_empty;
  logic [drd_pkg::CYCLE_BITS-1:0]             head_cycle;
  logic [drd_pkg::ALIGN_BITS-1:0]             head_alignment;
  logic                                       head_same_cycle;
  logic [drd_pkg::ALIGN_BITS-1:0]             head_second_alignment;
  logic                                       head_last;

  logic                                       ring_read_enable;
  logic [7:0]                                 ring_read_address;
  logic [drd_pkg::SAMPLE_BUS_BITS-1:0]        ring_read_data;
  logic                                       result_valid;
  logic [drd_pkg::FRACTION_BITS-1:0]          result_fraction;
  logic [drd_pkg::POWER_BITS-1:0]             result_power;
  logic [drd_pkg::POWER_BITS-1:0]             result_second_power;

  // regional clock gate
  drd_clock_gate u_clock_gate (
    .clk(lclk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(clk)
  );

  // Scan chains are stitched after placement, so the outputs are tied here.
  assign scan_out = '0;

  drd_port_control u_control (
    .clk(clk),
    .rst_n(lrst_n),
    .scan_en(scan_en),
    .window_start(window_start),
    .window_end(window_end),
    .cfg_pattern(cfg_pattern),
    .cfg_length(cfg_length),
    .cfg_threshold(cfg_threshold),
    .cfg_energy_shift(cfg_energy_shift),
    .cand_ready(cand_ready),
    .start(start),
    .window_end_registered(window_end_registered),
    .tap_enable(tap_enable),
    .tap_negate(tap_negate),
    .zero_count(zero_count),
    .threshold(threshold),
    .energy_shift(energy_shift),
    .end_marker(end_marker),
    .queue_empty(queue_empty),
    .list_nonempty(list_nonempty),
    .read_data(read_data),
    .read_last(read_last),
    .read_index(read_index),
    .list_lost(lost),
    .queue_full_event(accepted && queue_full),
    .cand_request(cand_request),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_last(cand_last),
    .busy(busy),
    .event_list_drop(event_list_drop),
    .event_queue_full(event_queue_full)
  );

  drd_port_ingress u_ingress (
    .clk(clk),
    .rst_n(lrst_n),
    .start(start),
    .window_end(window_end_registered),
    .sample(sample),
    .ingress_sample(ingress_sample),
    .ingress_magnitude(ingress_magnitude),
    .ingress_valid(ingress_valid),
    .ingress_last(ingress_last),
    .ingress_address(ingress_address),
    .short_window(short_window),
    .truncated(truncated)
  );

  drd_port_ring u_ring (
    .clk(clk),
    .scan_en(scan_en),
    .write_enable(ingress_valid),
    .write_address(ingress_address),
    .write_data(ingress_sample),
    .read_enable(ring_read_enable),
    .read_address(ring_read_address),
    .read_data(ring_read_data)
  );

  drd_port_correlator u_correlator (
    .clk(clk),
    .rst_n(lrst_n),
    .ingress_sample(ingress_sample),
    .ingress_magnitude(ingress_magnitude),
    .ingress_valid(ingress_valid),
    .ingress_last(ingress_last),
    .tap_enable(tap_enable),
    .tap_negate(tap_negate),
    .zero_count(zero_count),
    .threshold(threshold),
    .energy_shift(energy_shift),
    .metric(metric),
    .metric_valid(metric_valid),
    .metric_last(metric_last)
  );

  drd_port_picker u_picker (
    .clk(clk),
    .rst_n(lrst_n),
    .start(start),
    .metric(metric),
    .metric_valid(metric_valid),
    .metric_last(metric_last),
    .candidate_valid(candidate_valid),
    .candidate_metric(candidate_metric),
    .candidate_cycle(candidate_cycle),
    .candidate_alignment(candidate_alignment),
    .candidate_same_cycle(candidate_same_cycle),
    .candidate_second_alignment(candidate_second_alignment),
    .end_marker(end_marker)
  );

  drd_port_list #(
    .ENTRIES(CANDIDATE_ENTRIES)
  ) u_list (
    .clk(clk),
    .rst_n(lrst_n),
    .scan_en(scan_en),
    .clear(start),
    .insert(candidate_valid),
    .insert_metric(candidate_metric),
    .insert_cycle(candidate_cycle),
    .insert_alignment(candidate_alignment),
    .insert_same_cycle(candidate_same_cycle),
    .insert_second_alignment(candidate_second_alignment),
    .queue_full(queue_full),
    .accepted(accepted),
    .lost(lost),
    .result_valid(result_valid),
    .result_cycle(head_cycle),
    .result_fraction(result_fraction),
    .result_power(result_power),
    .result_second_power(result_second_power),
    .short_window(short_window),
    .truncated(truncated),
    .read_index(read_index),
    .read_data(read_data),
    .read_last(read_last),
    .nonempty(list_nonempty)
  );

  drd_port_fine_queue u_fine_queue (
    .clk(clk),
    .rst_n(lrst_n),
    .scan_en(scan_en),
    .push(accepted),
    .push_cycle(candidate_cycle),
    .push_alignment(candidate_alignment),
    .push_same_cycle(candidate_same_cycle),
    .push_second_alignment(candidate_second_alignment),
    .push_last(end_marker),
    .pop(result_valid),
    .full(queue_full),
    .empty(queue_empty),
    .head_cycle(head_cycle),
    .head_alignment(head_alignment),
    .head_same_cycle(head_same_cycle),
    .head_second_alignment(head_second_alignment),
    .head_last(head_last)
  );

  drd_port_fine_timing u_fine_timing (
    .clk(clk),
    .rst_n(lrst_n),
    .scan_en(scan_en),
    .queue_empty(queue_empty),
    .head_cycle(head_cycle),
    .head_alignment(head_alignment),
    .head_same_cycle(head_same_cycle),
    .head_second_alignment(head_second_alignment),
    .head_last(head_last),
    .tap_enable(tap_enable),
    .tap_negate(tap_negate),
    .ring_data(ring_read_data),
    .ring_read_enable(ring_read_enable),
    .ring_read_address(ring_read_address),
    .result_valid(result_valid),
    .result_fraction(result_fraction),
    .result_power(result_power),
    .result_second_power(result_second_power)
  );

endmodule
