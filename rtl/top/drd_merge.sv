module drd_merge
  import drd_pkg::*;
#(
  parameter int ENTRIES = CANDIDATE_ENTRIES
) (
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic [3:0]                    request,
  input  logic [3:0][SEQUENCE_BITS-1:0] sequence_number,
  input  logic [3:0][7:0]               collision_spacing,
  input  logic [3:0][7:0]               collision_ratio,

  output logic [3:0]                    cand_ready,
  input  logic [3:0]                    cand_valid,
  input  logic [3:0]                    cand_last,
  input  logic [3:0][CAND_BITS-1:0]     cand_data,

  output logic                          active,
  output logic [3:0]                    preset_update,
  output logic [FRACTION_BITS-1:0]      preset_fraction,
  output logic [3:0]                    reports_done,

  output logic                          report_valid,
  output logic [REPORT_BITS-1:0]        report,
  input  logic                          report_taken
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  typedef enum logic [1:0] {
    IDLE,
    RECEIVE,
    CHECK,
    FORM
  } state_t;

  // partition boundary registers
  logic [3:0]                cand_valid_q;
  logic [3:0]                cand_last_q;
  logic [3:0][CAND_BITS-1:0] cand_data_q;

  // arbitration
  logic [3:0]                served_q;
  logic [3:0]                waiting_q;
  logic [3:0][3:0]           older_q;
  logic [1:0]                last_served_q;
  logic [3:0]                pending;
  logic [3:0]                arrival;
  logic [3:0][3:0]           ahead;
  logic [3:0]                eligible;
  logic                      grant;
  logic [1:0]                grant_port;

  // set in the buffer
  state_t                    state_q;
  logic [1:0]                port_q;
  logic [3:0]                cand_ready_q;
  logic [COUNT_BITS-1:0]     count_q;
  logic [SEQUENCE_BITS-1:0]  sequence_q;
  logic [7:0]                spacing_q;
  logic [7:0]                ratio_q;
  logic [CAND_BITS-1:0]      entry_q [ENTRIES];
  logic                      collision_q [ENTRIES];
  logic                      self_collision_q [ENTRIES];
  logic                      unknown_q [ENTRIES];
  logic [INDEX_BITS-1:0]     partner_q [ENTRIES];
  logic [7:0]                best_spacing_q [ENTRIES];

  logic                      take_valid;
  logic                      take_last;
  logic [CAND_BITS-1:0]      take_data;
  logic [INDEX_BITS-1:0]     take_index;
  logic [INDEX_BITS-1:0]     last_index;

  // pair sequence and operands
  logic                      issuing_q;
  logic [INDEX_BITS-1:0]     first_q;
  logic [INDEX_BITS-1:0]     second_q;
  logic                      operand_valid_q;
  logic                      operand_self_q;
  logic                      operand_enable_q;
  logic                      operand_known_q;
  logic [INDEX_BITS-1:0]     operand_first_q;
  logic [INDEX_BITS-1:0]     operand_second_q;
  logic [CYCLE_BITS-1:0]     operand_cycle_a_q;
  logic [ALIGN_BITS-1:0]     operand_align_a_q;
  logic [CYCLE_BITS-1:0]     operand_cycle_b_q;
  logic [ALIGN_BITS-1:0]     operand_align_b_q;
  logic [POWER_BITS-1:0]     operand_power_a_q;
  logic [POWER_BITS-1:0]     operand_power_b_q;
  logic [CAND_BITS-1:0]      entry_a;
  logic [CAND_BITS-1:0]      entry_b;
  logic                      checks_done;

  logic                      pairs_in_flight;
  logic                      result_valid;
  logic                      result_self;
  logic                      result_collide;
  logic                      result_unknown;
  logic [7:0]                result_spacing;
  logic [INDEX_BITS-1:0]     result_first;
  logic [INDEX_BITS-1:0]     result_second;
  logic                      closer_first;
  logic                      closer_second;

  logic                      entering;
  logic [3:0]                preset_update_q;
  logic [FRACTION_BITS-1:0]  preset_fraction_q;
  logic [3:0]                reports_done_q;

  // report forming
  logic [INDEX_BITS-1:0]     rank_q;
  logic [CAND_BITS-1:0]      form_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cand_valid_q <= '0;
      cand_last_q <= '0;
    end else begin
      cand_valid_q <= cand_valid;
      cand_last_q <= cand_last;
    end
  end

  // data is cleared when not valid, so the granted port's candidate is
  // taken by an OR of the four boundary registers instead of a wide select
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      cand_data_q[p] <= cand_valid[p] ? cand_data[p] : '0;
    end
  end

  // first come, then round robin after the port last served
  assign pending = request & ~served_q;
  assign arrival = pending & ~waiting_q;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        ahead[i][j] = (i != j) & (older_q[i][j] | (waiting_q[i] & arrival[j]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      eligible[i] = pending[i];
      for (int j = 0; j < 4; j++) begin
        if (pending[j] && ahead[j][i]) begin
          eligible[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    grant = 1'b0;
    grant_port = last_served_q;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last_served_q + offset)]) begin
        grant = 1'b1;
        grant_port = 2'(last_served_q + offset);
      end
    end
    if (state_q != IDLE) begin
      grant = 1'b0;
    end
  end

  assign take_valid = cand_valid_q[port_q];
  assign take_last = cand_last_q[port_q];
  assign take_data = cand_data_q[0] | cand_data_q[1] | cand_data_q[2] | cand_data_q[3];
  assign take_index = count_q[INDEX_BITS-1:0];
  assign last_index = INDEX_BITS'(count_q - 1'b1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q <= '0;
      waiting_q <= '0;
      older_q <= '0;
      last_served_q <= 2'd3;
    end else begin
      waiting_q <= pending;
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          older_q[i][j] <= pending[i] & pending[j] & ahead[i][j];
        end
      end
      for (int i = 0; i < 4; i++) begin
        if (!request[i]) begin
          served_q[i] <= 1'b0;
        end else if (state_q == RECEIVE && take_valid && take_last && port_q == i[1:0]) begin
          served_q[i] <= 1'b1;
        end
      end
      if (state_q == RECEIVE && take_valid && take_last) begin
        last_served_q <= port_q;
      end
    end
  end

  // merge sequence
  assign entering = (state_q == RECEIVE) & take_valid;
  assign checks_done = ~issuing_q & ~operand_valid_q & ~pairs_in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      port_q <= '0;
      cand_ready_q <= '0;
      count_q <= '0;
      issuing_q <= 1'b0;
      first_q <= '0;
      second_q <= '0;
      rank_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (grant) begin
            state_q <= RECEIVE;
            port_q <= grant_port;
            cand_ready_q[grant_port] <= 1'b1;
            count_q <= '0;
          end
        end
        RECEIVE: begin
          if (take_valid) begin
            count_q <= count_q + 1'b1;
            if (take_last) begin
              state_q <= CHECK;
              cand_ready_q <= '0;
              issuing_q <= count_q != '0;
              first_q <= '0;
              second_q <= INDEX_BITS'(1);
            end
          end
        end
        CHECK: begin
          if (issuing_q) begin
            if (second_q == last_index) begin
              if (first_q == last_index - 1'b1) begin
                issuing_q <= 1'b0;
              end else begin
                first_q <= first_q + 1'b1;
                second_q <= first_q + INDEX_BITS'(2);
              end
            end else begin
              second_q <= second_q + 1'b1;
            end
          end else if (checks_done) begin
            state_q <= FORM;
            rank_q <= '0;
          end
        end
        FORM: begin
          if (report_taken) begin
            rank_q <= rank_q + 1'b1;
            if (rank_q == last_index) begin
              state_q <= IDLE;
            end
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // window settings of the granted port
  always_ff @(posedge clk) begin
    if (grant) begin
      sequence_q <= sequence_number[grant_port];
      spacing_q <= collision_spacing[grant_port];
      ratio_q <= collision_ratio[grant_port];
    end
  end

  // candidate buffer and collision results
  always_ff @(posedge clk) begin
    if (entering) begin
      entry_q[take_index] <= take_data;
      collision_q[take_index] <= 1'b0;
      self_collision_q[take_index] <= 1'b0;
      unknown_q[take_index] <= 1'b0;
      partner_q[take_index] <= '0;
    end

    if (result_valid && result_collide) begin
      if (result_self) begin
        self_collision_q[result_first] <= 1'b1;
      end else begin
        collision_q[result_first] <= 1'b1;
        collision_q[result_second] <= 1'b1;
        if (closer_first) begin
          best_spacing_q[result_first] <= result_spacing;
          partner_q[result_first] <= result_second;
        end
        if (closer_second) begin
          best_spacing_q[result_second] <= result_spacing;
          partner_q[result_second] <= result_first;
        end
      end
      if (result_unknown) begin
        unknown_q[result_first] <= 1'b1;
        unknown_q[result_second] <= 1'b1;
      end
    end
  end

  // partners arrive in rank order, so a tie keeps the lower rank
  assign closer_first = ~collision_q[result_first] | (result_spacing < best_spacing_q[result_first]);
  assign closer_second = ~collision_q[result_second] | (result_spacing < best_spacing_q[result_second]);

  // pair operands
  assign entry_a = entry_q[first_q];
  assign entry_b = entry_q[second_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
    end else begin
      operand_valid_q <= entering | ((state_q == CHECK) & issuing_q);
    end
  end

  // the pair test is free while a set streams in, so each entering
  // candidate is tested there against its own second peak
  always_ff @(posedge clk) begin
    if (state_q == RECEIVE) begin
      operand_self_q <= 1'b1;
      operand_enable_q <= take_data[CAND_SAME_CYCLE];
      operand_known_q <= take_data[CAND_RESULT_VALID];
      operand_first_q <= take_index;
      operand_second_q <= take_index;
      operand_cycle_a_q <= take_data[CAND_CYCLE_LSB +: CYCLE_BITS];
      operand_align_a_q <= take_data[CAND_ALIGN_LSB +: ALIGN_BITS];
      operand_cycle_b_q <= take_data[CAND_CYCLE_LSB +: CYCLE_BITS];
      operand_align_b_q <= take_data[CAND_SECOND_ALIGN_LSB +: ALIGN_BITS];
      operand_power_a_q <= take_data[CAND_POWER_LSB +: POWER_BITS];
      operand_power_b_q <= take_data[CAND_SECOND_POWER_LSB +: POWER_BITS];
    end else begin
      operand_self_q <= 1'b0;
      operand_enable_q <= 1'b1;
      operand_known_q <= entry_a[CAND_RESULT_VALID] & entry_b[CAND_RESULT_VALID];
      operand_first_q <= first_q;
      operand_second_q <= second_q;
      operand_cycle_a_q <= entry_a[CAND_CYCLE_LSB +: CYCLE_BITS];
      operand_align_a_q <= entry_a[CAND_ALIGN_LSB +: ALIGN_BITS];
      operand_cycle_b_q <= entry_b[CAND_CYCLE_LSB +: CYCLE_BITS];
      operand_align_b_q <= entry_b[CAND_ALIGN_LSB +: ALIGN_BITS];
      operand_power_a_q <= entry_a[CAND_POWER_LSB +: POWER_BITS];
      operand_power_b_q <= entry_b[CAND_POWER_LSB +: POWER_BITS];
    end
  end

  drd_pair_check #(
    .INDEX_BITS(INDEX_BITS)
  ) u_pair_check (
    .clk(clk),
    .rst_n(rst_n),
    .spacing(spacing_q),
    .ratio(ratio_q),
    .pair_valid(operand_valid_q),
    .pair_self(operand_self_q),
    .pair_enable(operand_enable_q),
    .pair_known(operand_known_q),
    .pair_first(operand_first_q),
    .pair_second(operand_second_q),
    .cycle_a(operand_cycle_a_q),
    .align_a(operand_align_a_q),
    .cycle_b(operand_cycle_b_q),
    .align_b(operand_align_b_q),
    .power_a(operand_power_a_q),
    .power_b(operand_power_b_q),
    .busy(pairs_in_flight),
    .result_valid(result_valid),
    .result_self(result_self),
    .result_collide(result_collide),
    .result_unknown(result_unknown),
    .result_spacing(result_spacing),
    .result_first(result_first),
    .result_second(result_second)
  );

  // report of the current rank
  assign form_entry = entry_q[rank_q];

  always_comb begin
    report = '0;
    report[CAND_SECOND_POWER_LSB-1:0] = form_entry[CAND_SECOND_POWER_LSB-1:0];
    report[REPORT_SECOND_POWER_LSB +: POWER_BITS] = form_entry[CAND_SECOND_POWER_LSB +: POWER_BITS];
    report[REPORT_PORT_LSB +: 2] = port_q;
    report[REPORT_SEQUENCE_LSB +: SEQUENCE_BITS] = sequence_q;
    report[REPORT_RANK_LSB +: RANK_BITS] = RANK_BITS'(rank_q);
    report[REPORT_COUNT_LSB +: 5] = 5'(count_q);
    report[REPORT_PARTNER_LSB +: RANK_BITS] = RANK_BITS'(partner_q[rank_q]);
    report[REPORT_LIST_OVERFLOW:REPORT_RESULT_VALID] = form_entry[CAND_LIST_OVERFLOW:CAND_RESULT_VALID];
    report[REPORT_COLLISION] = collision_q[rank_q];
    report[REPORT_SAME_CYCLE_COLLISION] = self_collision_q[rank_q];
    report[REPORT_POWER_UNKNOWN] = unknown_q[rank_q];
  end

  assign report_valid = state_q == FORM;

  // registered for the long run to window control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_update_q <= '0;
      reports_done_q <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        preset_update_q[p] <= entering & (count_q == '0) & take_data[CAND_RESULT_VALID] & (port_q == p[1:0]);
        reports_done_q[p] <= (state_q == FORM) & report_taken & (rank_q == last_index) & (port_q == p[1:0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entering && count_q == '0) begin
      preset_fraction_q <= take_data[CAND_FRACTION_LSB +: FRACTION_BITS];
    end
  end

  assign preset_update = preset_update_q;
  assign preset_fraction = preset_fraction_q;
  assign reports_done = reports_done_q;
  assign cand_ready = cand_ready_q;
  assign active = state_q != IDLE;

endmodule
