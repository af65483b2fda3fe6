module drd_port_picker
  import drd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,
  input  logic [SAMPLES-1:0][METRIC_BITS-1:0] metric,
  input  logic                                metric_valid,
  input  logic                                metric_last,
  output logic                                candidate_valid,
  output logic [METRIC_BITS-1:0]              candidate_metric,
  output logic [CYCLE_BITS-1:0]               candidate_cycle,
  output logic [ALIGN_BITS-1:0]               candidate_alignment,
  output logic                                candidate_same_cycle,
  output logic [ALIGN_BITS-1:0]               candidate_second_alignment,
  output logic                                end_marker
);

  localparam int GROUPS = 4;
  localparam int ITEMS = 5;
  localparam logic [ALIGN_BITS-1:0] LAST_ALIGNMENT = ALIGN_BITS'(SAMPLES - 1);

  typedef logic [ITEMS-1:0][METRIC_BITS-1:0] item_metrics_t;
  typedef logic [ITEMS-1:0][ALIGN_BITS-1:0]  item_alignments_t;

  // Ranks up to five items given in rising alignment order. Returns the
  // one-hot codes of the greatest and of the next, the lower alignment
  // winning a tie.
  function automatic logic [2*ITEMS-1:0] rank_two(input item_metrics_t value);
    logic [ITEMS-1:0][ITEMS-1:0] beats;
    logic [ITEMS-1:0]            first;
    logic [ITEMS-1:0]            second;
    for (int k = 0; k < ITEMS; k++) begin
      for (int l = 0; l < ITEMS; l++) begin
        if (k < l) begin
          beats[k][l] = value[k] >= value[l];
        end else begin
          beats[k][l] = 1'b1;
        end
      end
    end
    for (int k = 1; k < ITEMS; k++) begin
      for (int l = 0; l < k; l++) begin
        beats[k][l] = !beats[l][k];
      end
    end
    for (int k = 0; k < ITEMS; k++) begin
      first[k] = &beats[k];
    end
    for (int k = 0; k < ITEMS; k++) begin
      second[k] = !first[k];
      for (int l = 0; l < ITEMS; l++) begin
        if (l != k) begin
          second[k] = second[k] && (beats[k][l] || first[l]);
        end
      end
    end
    return {second, first};
  endfunction

  logic [SAMPLES-1:0]                  rising;
  logic [SAMPLES-1:0][METRIC_BITS-1:0] peak_metric;
  item_metrics_t                       group_metric [GROUPS];
  item_alignments_t                    group_alignment [GROUPS];
  logic [2*ITEMS-1:0]                  group_rank [GROUPS];
  logic [METRIC_BITS-1:0]              group_best_metric_next [GROUPS];
  logic [ALIGN_BITS-1:0]               group_best_alignment_next [GROUPS];
  logic [METRIC_BITS-1:0]              group_second_metric_next [GROUPS];
  logic [ALIGN_BITS-1:0]               group_second_alignment_next [GROUPS];

  logic [METRIC_BITS-1:0]              group_best_metric [GROUPS];
  logic [ALIGN_BITS-1:0]               group_best_alignment [GROUPS];
  logic [METRIC_BITS-1:0]              group_second_metric [GROUPS];
  logic [ALIGN_BITS-1:0]               group_second_alignment [GROUPS];
  logic [METRIC_BITS-1:0]              last_metric;
  logic                                last_rising;
  logic                                select_valid;
  logic                                select_last;

  item_metrics_t                       final_metric;
  item_alignments_t                    final_alignment;
  logic [2*ITEMS-1:0]                  final_rank;
  logic [METRIC_BITS-1:0]              best_metric;
  logic [ALIGN_BITS-1:0]               best_alignment;
  logic [METRIC_BITS-1:0]              runner_metric;
  logic [ALIGN_BITS-1:0]               runner_alignment;
  logic [METRIC_BITS-1:0]              inner_metric;
  logic [ALIGN_BITS-1:0]               inner_alignment;
  logic                                take_inner;
  logic [METRIC_BITS-1:0]              second_metric;
  logic [ALIGN_BITS-1:0]               second_alignment;

  // stage 1, local maxima
  // The test on alignment 19 against the next cycle's first metric is
  // finished in stage 2, so alignment 19 stays out of the groups here.
  always_comb begin
    rising[0] = metric[0] > last_metric;
    for (int a = 1; a < SAMPLES; a++) begin
      rising[a] = metric[a] > metric[a-1];
    end
    peak_metric = '0;
    for (int a = 0; a < SAMPLES - 1; a++) begin
      if (rising[a] && !rising[a+1]) begin
        peak_metric[a] = metric[a];
      end
    end
  end

  // stage 1, best two of each group of five
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int k = 0; k < ITEMS; k++) begin
        group_metric[g][k] = peak_metric[ITEMS*g+k];
        group_alignment[g][k] = ALIGN_BITS'(ITEMS*g+k);
      end
      group_rank[g] = rank_two(group_metric[g]);
      group_best_metric_next[g] = '0;
      group_best_alignment_next[g] = '0;
      group_second_metric_next[g] = '0;
      group_second_alignment_next[g] = '0;
      for (int k = 0; k < ITEMS; k++) begin
        group_best_metric_next[g] = group_best_metric_next[g] | (group_metric[g][k] & {METRIC_BITS{group_rank[g][k]}});
        group_best_alignment_next[g] = group_best_alignment_next[g] | (group_alignment[g][k] & {ALIGN_BITS{group_rank[g][k]}});
        group_second_metric_next[g] = group_second_metric_next[g] | (group_metric[g][k] & {METRIC_BITS{group_rank[g][ITEMS+k]}});
        group_second_alignment_next[g] = group_second_alignment_next[g] | (group_alignment[g][k] & {ALIGN_BITS{group_rank[g][ITEMS+k]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    group_best_metric <= group_best_metric_next;
    group_best_alignment <= group_best_alignment_next;
    group_second_metric <= group_second_metric_next;
    group_second_alignment <= group_second_alignment_next;
    last_metric <= metric[SAMPLES-1];
    last_rising <= rising[SAMPLES-1];
  end

  // stage 2, best of the group winners and alignment 19
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      final_metric[g] = group_best_metric[g];
      final_alignment[g] = group_best_alignment[g];
    end
    final_metric[GROUPS] = (last_rising && (last_metric >= metric[0])) ? last_metric : '0;
    final_alignment[GROUPS] = LAST_ALIGNMENT;
    final_rank = rank_two(final_metric);

    best_metric = '0;
    best_alignment = '0;
    runner_metric = '0;
    runner_alignment = '0;
    for (int k = 0; k < ITEMS; k++) begin
      best_metric = best_metric | (final_metric[k] & {METRIC_BITS{final_rank[k]}});
      best_alignment = best_alignment | (final_alignment[k] & {ALIGN_BITS{final_rank[k]}});
      runner_metric = runner_metric | (final_metric[k] & {METRIC_BITS{final_rank[ITEMS+k]}});
      runner_alignment = runner_alignment | (final_alignment[k] & {ALIGN_BITS{final_rank[ITEMS+k]}});
    end

    // the winning group's own second competes with the runner-up
    inner_metric = '0;
    inner_alignment = '0;
    for (int g = 0; g < GROUPS; g++) begin
      inner_metric = inner_metric | (group_second_metric[g] & {METRIC_BITS{final_rank[g]}});
      inner_alignment = inner_alignment | (group_second_alignment[g] & {ALIGN_BITS{final_rank[g]}});
    end
    take_inner = (inner_metric > runner_metric) || ((inner_metric == runner_metric) && (inner_alignment < runner_alignment));
    second_metric = take_inner ? inner_metric : runner_metric;
    second_alignment = take_inner ? inner_alignment : runner_alignment;
  end

  always_ff @(posedge clk) begin
    candidate_metric <= best_metric;
    candidate_alignment <= best_alignment;
    candidate_same_cycle <= second_metric != '0;
    candidate_second_alignment <= (second_metric != '0) ? second_alignment : '0;
  end

  // pipeline control and window cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_last <= 1'b0;
      candidate_valid <= 1'b0;
      end_marker <= 1'b0;
      candidate_cycle <= '0;
    end else begin
      select_valid <= metric_valid;
      select_last <= metric_last;
      candidate_valid <= select_valid && (best_metric != '0);
      end_marker <= select_valid && select_last;
      if (start) begin
        candidate_cycle <= '1;
      end else if (select_valid) begin
        candidate_cycle <= candidate_cycle + 1'b1;
      end
    end
  end

endmodule
