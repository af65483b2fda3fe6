module drd_port_control
  import drd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   window_start,
  input  logic                   window_end,
  input  logic [15:0]            cfg_pattern,
  input  logic [3:0]             cfg_length,
  input  logic [7:0]             cfg_threshold,
  input  logic [2:0]             cfg_energy_shift,
  input  logic                   cand_ready,
  output logic                   start,
  output logic                   window_end_registered,
  output logic [15:0]            tap_enable,
  output logic [15:0]            tap_negate,
  output logic [4:0]             zero_count,
  output logic [7:0]             threshold,
  output logic [2:0]             energy_shift,
  input  logic                   end_marker,
  input  logic                   queue_empty,
  input  logic                   list_nonempty,
  input  logic [CAND_BITS-1:0]   read_data,
  input  logic                   read_last,
  output logic [RANK_BITS-1:0]   read_index,
  input  logic                   list_lost,
  input  logic                   queue_full_event,
  output logic                   cand_request,
  output logic                   cand_valid,
  output logic [CAND_BITS-1:0]   cand_data,
  output logic                   cand_last,
  output logic                   busy,
  output logic                   event_list_drop,
  output logic                   event_queue_full
);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_RUN,
    PHASE_DRAIN,
    PHASE_REQUEST,
    PHASE_SEND,
    PHASE_FINISH
  } phase_t;

  phase_t      phase;

  logic        window_start_registered;
  logic [15:0] cfg_pattern_registered;
  logic [3:0]  cfg_length_registered;
  logic [7:0]  cfg_threshold_registered;
  logic [2:0]  cfg_energy_shift_registered;
  logic        cand_ready_registered;

  logic [15:0] pattern_reversed;
  logic [15:0] pattern_aligned;
  logic [15:0] enable_next;
  logic [15:0] negate_next;
  logic [4:0]  zero_count_next;
  logic        sending;
  logic        setting_clk;
  logic        output_clk;

  // boundary inputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_start_registered <= 1'b0;
      window_end_registered <= 1'b0;
      cand_ready_registered <= 1'b0;
    end else begin
      window_start_registered <= window_start;
      window_end_registered <= window_end;
      cand_ready_registered <= cand_ready;
    end
  end

  // The settings are read only at the start of a window, from the copy
  // taken in the cycle of the window-start strobe, so they are clocked in
  // that cycle and when the working set loads.
  drd_clock_gate u_setting_gate (
    .clk(clk),
    .enable(window_start || start),
    .test_enable(scan_en),
    .gated_clk(setting_clk)
  );

  always_ff @(posedge setting_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pattern_registered <= '0;
      cfg_length_registered <= '0;
      cfg_threshold_registered <= '0;
      cfg_energy_shift_registered <= '0;
    end else begin
      cfg_pattern_registered <= cfg_pattern;
      cfg_length_registered <= cfg_length;
      cfg_threshold_registered <= cfg_threshold;
      cfg_energy_shift_registered <= cfg_energy_shift;
    end
  end

  assign start = window_start_registered && (phase == PHASE_IDLE);

  // working set
  // Tap j weighs the sample 2j before the newest, so it takes pattern bit
  // L-1-j, and taps from L on are off.
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      pattern_reversed[i] = cfg_pattern_registered[15-i];
      enable_next[i] = 4'(i) <= cfg_length_registered;
    end
    pattern_aligned = pattern_reversed >> (4'd15 - cfg_length_registered);
    negate_next = enable_next & ~pattern_aligned;
    zero_count_next = '0;
    for (int i = 0; i < 16; i++) begin
      zero_count_next = zero_count_next + {4'd0, negate_next[i]};
    end
  end

  always_ff @(posedge setting_clk) begin
    if (start) begin
      tap_enable <= enable_next;
      tap_negate <= negate_next;
      zero_count <= zero_count_next;
      threshold <= cfg_threshold_registered;
      energy_shift <= cfg_energy_shift_registered;
    end
  end

  // window phases and candidate stream
  assign sending = ((phase == PHASE_REQUEST) && cand_ready_registered) || (phase == PHASE_SEND);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      read_index <= '0;
      busy <= 1'b0;
      cand_request <= 1'b0;
      cand_valid <= 1'b0;
      cand_last <= 1'b0;
      event_list_drop <= 1'b0;
      event_queue_full <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_RUN;
            busy <= 1'b1;
          end
        end
        PHASE_RUN: begin
          if (end_marker) begin
            phase <= PHASE_DRAIN;
          end
        end
        PHASE_DRAIN: begin
          read_index <= '0;
          if (queue_empty && list_nonempty) begin
            phase <= PHASE_REQUEST;
            cand_request <= 1'b1;
          end else if (queue_empty) begin
            phase <= PHASE_IDLE;
            busy <= 1'b0;
          end
        end
        PHASE_REQUEST, PHASE_SEND: begin
          if (sending) begin
            phase <= read_last ? PHASE_FINISH : PHASE_SEND;
            read_index <= read_index + 1'b1;
          end
        end
        PHASE_FINISH: begin
          phase <= PHASE_IDLE;
          busy <= 1'b0;
          cand_request <= 1'b0;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase

      cand_valid <= sending;
      cand_last <= sending && read_last;
      event_list_drop <= list_lost;
      event_queue_full <= queue_full_event;
    end
  end

  // candidate data, cleared in the cycle after the last beat
  drd_clock_gate u_output_gate (
    .clk(clk),
    .enable(sending || cand_valid),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_data <= '0;
    end else begin
      cand_data <= read_data & {CAND_BITS{sending}};
    end
  end

endmodule
