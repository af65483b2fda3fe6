module drd_port_list
  import drd_pkg::*;
#(
  parameter int ENTRIES = CANDIDATE_ENTRIES
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     clear,
  input  logic                     insert,
  input  logic [METRIC_BITS-1:0]   insert_metric,
  input  logic [CYCLE_BITS-1:0]    insert_cycle,
  input  logic [ALIGN_BITS-1:0]    insert_alignment,
  input  logic                     insert_same_cycle,
  input  logic [ALIGN_BITS-1:0]    insert_second_alignment,
  input  logic                     queue_full,
  output logic                     accepted,
  output logic                     lost,
  input  logic                     result_valid,
  input  logic [CYCLE_BITS-1:0]    result_cycle,
  input  logic [FRACTION_BITS-1:0] result_fraction,
  input  logic [POWER_BITS-1:0]    result_power,
  input  logic [POWER_BITS-1:0]    result_second_power,
  input  logic                     short_window,
  input  logic                     truncated,
  input  logic [RANK_BITS-1:0]     read_index,
  output logic [CAND_BITS-1:0]     read_data,
  output logic                     read_last,
  output logic                     nonempty
);

  logic                     entry_valid [ENTRIES];
  logic [METRIC_BITS-1:0]   entry_metric [ENTRIES];
  logic [CYCLE_BITS-1:0]    entry_cycle [ENTRIES];
  logic [ALIGN_BITS-1:0]    entry_alignment [ENTRIES];
  logic                     entry_same_cycle [ENTRIES];
  logic [ALIGN_BITS-1:0]    entry_second_alignment [ENTRIES];
  logic                     entry_queue_full [ENTRIES];
  logic                     entry_result_valid [ENTRIES];
  logic [FRACTION_BITS-1:0] entry_fraction [ENTRIES];
  logic [POWER_BITS-1:0]    entry_power [ENTRIES];
  logic [POWER_BITS-1:0]    entry_second_power [ENTRIES];
  logic                     overflow;
  logic                     entry_clk;

  logic [ENTRIES-1:0]       keep;
  logic [ENTRIES-1:0]       match;
  logic [ENTRIES-1:0]       take_new;
  logic [ENTRIES-1:0]       take_shift;

  logic                     source_valid [ENTRIES];
  logic [METRIC_BITS-1:0]   source_metric [ENTRIES];
  logic [CYCLE_BITS-1:0]    source_cycle [ENTRIES];
  logic [ALIGN_BITS-1:0]    source_alignment [ENTRIES];
  logic                     source_same_cycle [ENTRIES];
  logic [ALIGN_BITS-1:0]    source_second_alignment [ENTRIES];
  logic                     source_queue_full [ENTRIES];
  logic                     source_result_valid [ENTRIES];
  logic [FRACTION_BITS-1:0] source_fraction [ENTRIES];
  logic [POWER_BITS-1:0]    source_power [ENTRIES];
  logic [POWER_BITS-1:0]    source_second_power [ENTRIES];
  logic [ENTRIES-1:0]       source_match;
  logic [ENTRIES-1:0]       later_valid;

  logic [METRIC_BITS-1:0]   read_metric;
  logic [CYCLE_BITS-1:0]    read_cycle;
  logic [ALIGN_BITS-1:0]    read_alignment;
  logic                     read_same_cycle;
  logic [ALIGN_BITS-1:0]    read_second_alignment;
  logic                     read_queue_full;
  logic                     read_result_valid;
  logic [FRACTION_BITS-1:0] read_fraction;
  logic [POWER_BITS-1:0]    read_power;
  logic [POWER_BITS-1:0]    read_second_power;

  // insertion point
  // Entries of equal or greater metric stay in place, which is a thermometer
  // code because the list is sorted. A full list loses its last entry or the
  // new candidate.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      keep[i] = entry_valid[i] && (entry_metric[i] >= insert_metric);
      match[i] = result_valid && entry_valid[i] && (entry_cycle[i] == result_cycle);
    end
  end

  always_comb begin
    take_new[0] = accepted && !keep[0];
    take_shift[0] = 1'b0;
    for (int i = 1; i < ENTRIES; i++) begin
      take_new[i] = accepted && !keep[i] && keep[i-1];
      take_shift[i] = accepted && !keep[i] && !keep[i-1];
    end
  end

  assign accepted = insert && !keep[ENTRIES-1];
  assign lost = insert && entry_valid[ENTRIES-1];
  assign nonempty = entry_valid[0];

  // An entry takes the one above it when it moves down, and a result follows
  // its entry when the entry moves in the same cycle.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      source_valid[i] = entry_valid[i];
      source_metric[i] = entry_metric[i];
      source_cycle[i] = entry_cycle[i];
      source_alignment[i] = entry_alignment[i];
      source_same_cycle[i] = entry_same_cycle[i];
      source_second_alignment[i] = entry_second_alignment[i];
      source_queue_full[i] = entry_queue_full[i];
      source_result_valid[i] = entry_result_valid[i];
      source_fraction[i] = entry_fraction[i];
      source_power[i] = entry_power[i];
      source_second_power[i] = entry_second_power[i];
      source_match[i] = match[i];
    end
    for (int i = 1; i < ENTRIES; i++) begin
      if (take_shift[i]) begin
        source_valid[i] = entry_valid[i-1];
        source_metric[i] = entry_metric[i-1];
        source_cycle[i] = entry_cycle[i-1];
        source_alignment[i] = entry_alignment[i-1];
        source_same_cycle[i] = entry_same_cycle[i-1];
        source_second_alignment[i] = entry_second_alignment[i-1];
        source_queue_full[i] = entry_queue_full[i-1];
        source_result_valid[i] = entry_result_valid[i-1];
        source_fraction[i] = entry_fraction[i-1];
        source_power[i] = entry_power[i-1];
        source_second_power[i] = entry_second_power[i-1];
        source_match[i] = match[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
      end
      overflow <= 1'b0;
    end else if (clear) begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= 1'b0;
      end
      overflow <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        entry_valid[i] <= take_new[i] || source_valid[i];
      end
      if (lost) begin
        overflow <= 1'b1;
      end
    end
  end

  // entry fields
  // Fields move only when a candidate is accepted or a result comes back, so
  // their clock stops in every other cycle.
  drd_clock_gate u_entry_gate (
    .clk(clk),
    .enable(accepted || result_valid),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (take_new[i]) begin
        entry_metric[i] <= insert_metric;
        entry_cycle[i] <= insert_cycle;
        entry_alignment[i] <= insert_alignment;
        entry_same_cycle[i] <= insert_same_cycle;
        entry_second_alignment[i] <= insert_second_alignment;
        entry_queue_full[i] <= queue_full;
        entry_result_valid[i] <= 1'b0;
      end else begin
        entry_metric[i] <= source_metric[i];
        entry_cycle[i] <= source_cycle[i];
        entry_alignment[i] <= source_alignment[i];
        entry_same_cycle[i] <= source_same_cycle[i];
        entry_second_alignment[i] <= source_second_alignment[i];
        entry_queue_full[i] <= source_queue_full[i];
        entry_result_valid[i] <= source_result_valid[i] || source_match[i];
      end
      if (source_match[i] && !take_new[i]) begin
        entry_fraction[i] <= result_fraction;
        entry_power[i] <= result_power;
        entry_second_power[i] <= result_second_power;
      end else begin
        entry_fraction[i] <= source_fraction[i];
        entry_power[i] <= source_power[i];
        entry_second_power[i] <= source_second_power[i];
      end
    end
  end

  // stream read port
  always_comb begin
    for (int i = 0; i < ENTRIES - 1; i++) begin
      later_valid[i] = entry_valid[i+1];
    end
    later_valid[ENTRIES-1] = 1'b0;
  end

  always_comb begin
    read_metric = '0;
    read_cycle = '0;
    read_alignment = '0;
    read_same_cycle = 1'b0;
    read_second_alignment = '0;
    read_queue_full = 1'b0;
    read_result_valid = 1'b0;
    read_fraction = '0;
    read_power = '0;
    read_second_power = '0;
    read_last = 1'b1;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_index == RANK_BITS'(i)) begin
        read_metric = entry_metric[i];
        read_cycle = entry_cycle[i];
        read_alignment = entry_alignment[i];
        read_same_cycle = entry_same_cycle[i];
        read_second_alignment = entry_second_alignment[i];
        read_queue_full = entry_queue_full[i];
        read_result_valid = entry_result_valid[i];
        read_fraction = entry_fraction[i];
        read_power = entry_power[i];
        read_second_power = entry_second_power[i];
        read_last = !later_valid[i];
      end
    end
  end

  // fields without a result read as zero
  always_comb begin
    read_data = '0;
    read_data[CAND_METRIC_LSB +: METRIC_BITS] = read_metric;
    read_data[CAND_CYCLE_LSB +: CYCLE_BITS] = read_cycle;
    read_data[CAND_ALIGN_LSB +: ALIGN_BITS] = read_alignment;
    read_data[CAND_FRACTION_LSB +: FRACTION_BITS] = read_fraction & {FRACTION_BITS{read_result_valid}};
    read_data[CAND_POWER_LSB +: POWER_BITS] = read_power & {POWER_BITS{read_result_valid}};
    read_data[CAND_SECOND_ALIGN_LSB +: ALIGN_BITS] = read_second_alignment;
    read_data[CAND_SECOND_POWER_LSB +: POWER_BITS] = read_second_power & {POWER_BITS{read_result_valid}};
    read_data[CAND_RESULT_VALID] = read_result_valid;
    read_data[CAND_QUEUE_FULL] = read_queue_full;
    read_data[CAND_SAME_CYCLE] = read_same_cycle;
    read_data[CAND_SHORT_WINDOW] = short_window;
    read_data[CAND_TRUNCATED] = truncated;
    read_data[CAND_LIST_OVERFLOW] = overflow;
  end

endmodule
