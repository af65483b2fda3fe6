module drd_window_control
  import drd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     window_open,
  input  logic                     window_close,
  output logic [7:0]               phase_preset,

  output logic                     clock_enable,
  output logic                     window_start,
  output logic                     window_end,
  input  logic                     busy,
  input  logic                     cand_request,
  input  logic                     event_list_drop,
  input  logic                     event_queue_full,

  output logic                     merge_request,
  output logic [SEQUENCE_BITS-1:0] sequence_number,
  output logic [7:0]               collision_spacing,
  output logic [7:0]               collision_ratio,
  input  logic                     preset_update,
  input  logic [7:0]               preset_fraction,
  input  logic                     reports_done,

  input  logic [15:0]              active_collision,
  input  logic [7:0]               preset_value,
  input  logic                     preset_override,
  output logic                     status_open,
  output logic                     status_draining,
  output logic [15:0]              completed_count,
  output logic [15:0]              dropped_count,
  output logic [15:0]              strobe_error_count,
  output logic [15:0]              list_lost_count,
  output logic [15:0]              queue_full_count
);

  logic                     open_q;
  logic                     close_q;
  logic                     busy_q;
  logic                     request_q;
  logic                     list_drop_q;
  logic                     queue_full_q;

  logic                     active_q;
  logic                     open_window_q;
  logic                     truncated_q;
  logic                     busy_seen_q;
  logic                     request_seen_q;
  logic                     done_seen_q;
  logic                     clock_enable_q;
  logic                     window_start_q;
  logic                     window_end_q;
  logic [CYCLE_BITS-1:0]    age_q;
  logic [SEQUENCE_BITS-1:0] sequence_q;
  logic [7:0]               spacing_q;
  logic [7:0]               ratio_q;

  logic [15:0]              completed_q;
  logic [15:0]              dropped_q;
  logic [15:0]              strobe_errors_q;
  logic [15:0]              list_lost_q;
  logic [15:0]              queue_full_count_q;

  logic [7:0]               fraction_q;
  logic [7:0]               phase_preset_q;

  logic                     accept;
  logic                     drop;
  logic                     close_window;
  logic                     truncate;
  logic                     late_close;
  logic                     strobe_error;
  logic                     busy_fell;
  logic                     drain_end;

  // strobe and partition inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
      close_q <= 1'b0;
      busy_q <= 1'b0;
      request_q <= 1'b0;
      list_drop_q <= 1'b0;
      queue_full_q <= 1'b0;
    end else begin
      open_q <= window_open;
      close_q <= window_close;
      busy_q <= busy;
      request_q <= cand_request;
      list_drop_q <= event_list_drop;
      queue_full_q <= event_queue_full;
    end
  end

  // strobe cases
  assign accept = open_q & ~active_q;
  assign drop = open_q & active_q;
  assign close_window = close_q & open_window_q;
  assign truncate = open_window_q & ~close_q & (&age_q);
  assign late_close = close_q & ~open_window_q & truncated_q;
  assign strobe_error = close_q & ~open_window_q & ~truncated_q;

  // a window with candidates drains until the merge has stored its reports
  assign busy_fell = busy_seen_q & ~busy_q;
  assign drain_end = active_q & ~open_window_q & busy_fell & (~request_seen_q | done_seen_q);

  // window state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      open_window_q <= 1'b0;
      truncated_q <= 1'b0;
      busy_seen_q <= 1'b0;
      request_seen_q <= 1'b0;
      done_seen_q <= 1'b0;
      clock_enable_q <= 1'b0;
      window_start_q <= 1'b0;
      window_end_q <= 1'b0;
      age_q <= '0;
      sequence_q <= '0;
    end else begin
      window_start_q <= accept;
      window_end_q <= close_window;

      if (accept) begin
        active_q <= 1'b1;
        open_window_q <= 1'b1;
        clock_enable_q <= 1'b1;
        age_q <= '0;
      end else begin
        if (close_window || truncate) begin
          open_window_q <= 1'b0;
        end
        if (drain_end) begin
          active_q <= 1'b0;
        end
        if (busy_fell) begin
          clock_enable_q <= 1'b0;
        end
        if (open_window_q) begin
          age_q <= age_q + 1'b1;
        end
      end

      if (drain_end) begin
        truncated_q <= 1'b0;
        busy_seen_q <= 1'b0;
        request_seen_q <= 1'b0;
        done_seen_q <= 1'b0;
        sequence_q <= sequence_q + 1'b1;
      end else begin
        if (truncate) begin
          truncated_q <= 1'b1;
        end else if (late_close) begin
          truncated_q <= 1'b0;
        end
        if (active_q && busy_q) begin
          busy_seen_q <= 1'b1;
        end
        if (active_q && request_q) begin
          request_seen_q <= 1'b1;
        end
        if (active_q && reports_done) begin
          done_seen_q <= 1'b1;
        end
      end
    end
  end

  // collision settings of the window
  always_ff @(posedge clk) begin
    if (accept) begin
      spacing_q <= active_collision[7:0];
      ratio_q <= active_collision[15:8];
    end
  end

  // counters, held at their maximum
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completed_q <= '0;
      dropped_q <= '0;
      strobe_errors_q <= '0;
      list_lost_q <= '0;
      queue_full_count_q <= '0;
    end else begin
      if (drain_end && !(&completed_q)) begin
        completed_q <= completed_q + 1'b1;
      end
      if (drop && !(&dropped_q)) begin
        dropped_q <= dropped_q + 1'b1;
      end
      if (strobe_error && !(&strobe_errors_q)) begin
        strobe_errors_q <= strobe_errors_q + 1'b1;
      end
      if (list_drop_q && !(&list_lost_q)) begin
        list_lost_q <= list_lost_q + 1'b1;
      end
      if (queue_full_q && !(&queue_full_count_q)) begin
        queue_full_count_q <= queue_full_count_q + 1'b1;
      end
    end
  end

  // phase preset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_q <= '0;
      phase_preset_q <= '0;
    end else begin
      if (preset_update) begin
        fraction_q <= preset_fraction;
      end
      phase_preset_q <= preset_override ? preset_value : fraction_q;
    end
  end

  assign phase_preset = phase_preset_q;
  assign clock_enable = clock_enable_q;
  assign window_start = window_start_q;
  assign window_end = window_end_q;
  assign merge_request = request_q;
  assign sequence_number = sequence_q;
  assign collision_spacing = spacing_q;
  assign collision_ratio = ratio_q;
  assign status_open = open_window_q;
  assign status_draining = active_q & ~open_window_q;
  assign completed_count = completed_q;
  assign dropped_count = dropped_q;
  assign strobe_error_count = strobe_errors_q;
  assign list_lost_count = list_lost_q;
  assign queue_full_count = queue_full_count_q;

endmodule
