module drd_report_store
  import drd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   report_valid,
  input  logic [REPORT_BITS-1:0] report,
  output logic                   report_taken,

  output logic                   rpt_valid,
  output logic [63:0]            rpt_data,
  output logic                   rpt_last,
  input  logic                   rpt_ready,

  input  logic                   overflow_clear,
  input  logic                   high_water_clear,
  output logic [8:0]             level,
  output logic                   overflow,
  output logic                   high_water,
  output logic [15:0]            dropped,
  output logic                   occupied
);

  // six beats cover the refill loop, so one beat can leave every cycle
  localparam int PREFETCH_BEATS = 6;
  localparam int HOLD_BEATS = PREFETCH_BEATS - 1;
  localparam int HOLD_BITS = $clog2(HOLD_BEATS);
  localparam int CREDIT_BITS = $clog2(PREFETCH_BEATS + 1);

  logic [8:0]             level_q;
  logic [8:0]             unread_q;
  logic [7:0]             write_slot_q;
  logic [7:0]             read_slot_q;
  logic                   low_written_q;
  logic                   high_written_q;
  logic                   read_high_next_q;
  logic [CREDIT_BITS-1:0] credit_q;
  logic [15:0]            dropped_q;
  logic                   overflow_q;
  logic                   high_water_q;
  logic                   level_high;

  logic                   low_enable_q;
  logic                   low_write_q;
  logic                   low_read_q;
  logic [7:0]             low_address_q;
  logic [63:0]            low_data_q;
  logic                   high_enable_q;
  logic                   high_write_q;
  logic                   high_read_q;
  logic [7:0]             high_address_q;
  logic [63:0]            high_data_q;

  logic [63:0]            low_read_data;
  logic [63:0]            high_read_data;
  logic                   low_access_q;
  logic                   high_access_q;
  logic                   low_pin_valid_q;
  logic                   high_pin_valid_q;
  logic [63:0]            low_pin_q;
  logic [63:0]            high_pin_q;

  logic [63:0]            hold_data_q [HOLD_BEATS];
  logic                   hold_last_q [HOLD_BEATS];
  logic [HOLD_BITS-1:0]   hold_write_q;
  logic [HOLD_BITS-1:0]   hold_read_q;
  logic [HOLD_BITS:0]     hold_count_q;
  logic                   rpt_valid_q;
  logic                   rpt_last_q;
  logic [63:0]            rpt_data_q;

  logic                   full;
  logic                   starting;
  logic                   accept;
  logic                   drop;
  logic                   low_read_issue;
  logic                   high_read_issue;
  logic                   low_write_issue;
  logic                   high_write_issue;
  logic                   write_complete;
  logic                   push;
  logic                   hold_filled;
  logic                   out_load;
  logic                   pop;
  logic                   beat_taken;
  logic                   report_removed;
  logic [8:0]             level_kept;
  logic [8:0]             level_freed;
  logic [CREDIT_BITS-1:0] credit_kept;
  logic [CREDIT_BITS-1:0] credit_returned;
  logic [HOLD_BITS:0]     hold_count_kept;
  logic [HOLD_BITS:0]     hold_count_popped;
  logic [HOLD_BITS-1:0]   hold_read_next;
  logic [63:0]            hold_head_data;
  logic                   hold_head_last;

  assign full = level_q[8];
  assign starting = report_valid & ~low_written_q & ~high_written_q;
  assign drop = starting & full;
  assign accept = starting & ~full;

  // reads alternate between the macros, and a half is written whenever its
  // macro is not read, so writes never hold up the link
  assign low_read_issue = ~read_high_next_q & (unread_q != '0) & (credit_q != '0);
  assign high_read_issue = read_high_next_q & (credit_q != '0);
  assign low_write_issue = report_valid & ~drop & ~low_written_q & ~low_read_issue;
  assign high_write_issue = report_valid & ~drop & ~high_written_q & ~high_read_issue;
  assign write_complete = report_valid & ~drop & (low_written_q | low_write_issue) & (high_written_q | high_write_issue);
  assign report_taken = drop | write_complete;

  // output side
  assign beat_taken = rpt_valid_q & rpt_ready;
  assign out_load = ~rpt_valid_q | rpt_ready;
  assign hold_filled = hold_count_q != '0;
  assign pop = out_load & hold_filled;
  assign push = low_pin_valid_q | high_pin_valid_q;
  assign report_removed = beat_taken & rpt_last_q;

  // rpt_ready only selects between values formed without it
  assign level_kept = level_q + 9'(accept);
  assign level_freed = level_kept - 1'b1;
  assign credit_kept = credit_q - CREDIT_BITS'(low_read_issue | high_read_issue);
  assign credit_returned = credit_kept + 1'b1;
  assign hold_count_kept = hold_count_q + (HOLD_BITS + 1)'(push);
  assign hold_count_popped = hold_count_kept - 1'b1;
  assign hold_read_next = (hold_read_q == HOLD_BITS'(HOLD_BEATS - 1)) ? '0 : hold_read_q + 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_q <= '0;
      unread_q <= '0;
      write_slot_q <= '0;
      read_slot_q <= '0;
      low_written_q <= 1'b0;
      high_written_q <= 1'b0;
      read_high_next_q <= 1'b0;
      credit_q <= CREDIT_BITS'(PREFETCH_BEATS);
    end else begin
      level_q <= report_removed ? level_freed : level_kept;
      unread_q <= unread_q + 9'(write_complete) - 9'(low_read_issue);
      credit_q <= beat_taken ? credit_returned : credit_kept;

      if (write_complete) begin
        low_written_q <= 1'b0;
        high_written_q <= 1'b0;
        write_slot_q <= write_slot_q + 1'b1;
      end else begin
        if (low_write_issue) begin
          low_written_q <= 1'b1;
        end
        if (high_write_issue) begin
          high_written_q <= 1'b1;
        end
      end

      if (low_read_issue) begin
        read_high_next_q <= 1'b1;
      end else if (high_read_issue) begin
        read_high_next_q <= 1'b0;
        read_slot_q <= read_slot_q + 1'b1;
      end
    end
  end

  // full store
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= '0;
      overflow_q <= 1'b0;
    end else begin
      if (drop && !(&dropped_q)) begin
        dropped_q <= dropped_q + 1'b1;
      end
      overflow_q <= drop | (overflow_q & ~overflow_clear);
    end
  end

  // high water: set in every cycle at 192 reports or more, so a clear in
  // such a cycle has no effect. The store is occupied then, so its gate
  // passes every edge; a clear opens the gate for its own edge
  assign level_high = level_q >= 9'd192;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_water_q <= 1'b0;
    end else begin
      high_water_q <= level_high | (high_water_q & ~high_water_clear);
    end
  end

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_enable_q <= 1'b0;
      low_write_q <= 1'b0;
      low_read_q <= 1'b0;
      high_enable_q <= 1'b0;
      high_write_q <= 1'b0;
      high_read_q <= 1'b0;
    end else begin
      low_enable_q <= low_read_issue | low_write_issue;
      low_write_q <= low_write_issue;
      low_read_q <= low_read_issue;
      high_enable_q <= high_read_issue | high_write_issue;
      high_write_q <= high_write_issue;
      high_read_q <= high_read_issue;
    end
  end

  always_ff @(posedge clk) begin
    low_address_q <= low_read_issue ? read_slot_q : write_slot_q;
    high_address_q <= high_read_issue ? read_slot_q : write_slot_q;
    if (low_write_issue) begin
      low_data_q <= report[63:0];
    end
    if (high_write_issue) begin
      high_data_q <= report[127:64];
    end
  end

  drd_sram_1p_256x64 u_low_sram (
    .clk(clk),
    .enable(low_enable_q),
    .write_enable(low_write_q),
    .read_enable(low_read_q),
    .address(low_address_q),
    .write_data(low_data_q),
    .read_data(low_read_data)
  );

  drd_sram_1p_256x64 u_high_sram (
    .clk(clk),
    .enable(high_enable_q),
    .write_enable(high_write_q),
    .read_enable(high_read_q),
    .address(high_address_q),
    .write_data(high_data_q),
    .read_data(high_read_data)
  );

  // read data at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_access_q <= 1'b0;
      high_access_q <= 1'b0;
      low_pin_valid_q <= 1'b0;
      high_pin_valid_q <= 1'b0;
    end else begin
      low_access_q <= low_read_q;
      high_access_q <= high_read_q;
      low_pin_valid_q <= low_access_q;
      high_pin_valid_q <= high_access_q;
    end
  end

  always_ff @(posedge clk) begin
    low_pin_q <= low_read_data;
    high_pin_q <= high_read_data;
  end

  // prefetch buffer
  always_ff @(posedge clk) begin
    if (push) begin
      hold_data_q[hold_write_q] <= high_pin_valid_q ? high_pin_q : low_pin_q;
      hold_last_q[hold_write_q] <= high_pin_valid_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_write_q <= '0;
      hold_read_q <= '0;
      hold_count_q <= '0;
    end else begin
      if (push) begin
        hold_write_q <= (hold_write_q == HOLD_BITS'(HOLD_BEATS - 1)) ? '0 : hold_write_q + 1'b1;
      end
      if (pop) begin
        hold_read_q <= hold_read_next;
      end
      hold_count_q <= pop ? hold_count_popped : hold_count_kept;
    end
  end

  always_comb begin
    hold_head_data = hold_data_q[0];
    hold_head_last = hold_last_q[0];
    for (int i = 1; i < HOLD_BEATS; i++) begin
      if (hold_read_q == HOLD_BITS'(i)) begin
        hold_head_data = hold_data_q[i];
        hold_head_last = hold_last_q[i];
      end
    end
  end

  // report link output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rpt_valid_q <= 1'b0;
      rpt_last_q <= 1'b0;
    end else begin
      rpt_valid_q <= hold_filled | ~out_load;
      if (pop) begin
        rpt_last_q <= hold_head_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      rpt_data_q <= hold_head_data;
    end
  end

  assign rpt_valid = rpt_valid_q;
  assign rpt_data = rpt_data_q;
  assign rpt_last = rpt_last_q;
  assign level = level_q;
  assign overflow = overflow_q;
  // a read in the first cycle at 192 sees the flag that the next edge sets
  assign high_water = high_water_q | level_high;
  assign dropped = dropped_q;
  assign occupied = level_q != '0;

endmodule
