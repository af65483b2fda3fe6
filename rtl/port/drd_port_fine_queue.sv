module drd_port_fine_queue
  import drd_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [CYCLE_BITS-1:0] push_cycle,
  input  logic [ALIGN_BITS-1:0] push_alignment,
  input  logic                  push_same_cycle,
  input  logic [ALIGN_BITS-1:0] push_second_alignment,
  input  logic                  push_last,
  input  logic                  pop,
  output logic                  full,
  output logic                  empty,
  output logic [CYCLE_BITS-1:0] head_cycle,
  output logic [ALIGN_BITS-1:0] head_alignment,
  output logic                  head_same_cycle,
  output logic [ALIGN_BITS-1:0] head_second_alignment,
  output logic                  head_last
);

  localparam int DEPTH = FINE_QUEUE_DEPTH;
  localparam int COUNT_BITS = 4;

  logic [CYCLE_BITS-1:0] slot_cycle [DEPTH];
  logic [ALIGN_BITS-1:0] slot_alignment [DEPTH];
  logic                  slot_same_cycle [DEPTH];
  logic [ALIGN_BITS-1:0] slot_second_alignment [DEPTH];
  logic                  slot_last [DEPTH];

  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] tail;
  logic                  write;
  logic                  slot_clk;

  logic [CYCLE_BITS-1:0] next_cycle [DEPTH];
  logic [ALIGN_BITS-1:0] next_alignment [DEPTH];
  logic                  next_same_cycle [DEPTH];
  logic [ALIGN_BITS-1:0] next_second_alignment [DEPTH];
  logic                  next_last [DEPTH];

  assign full = count == COUNT_BITS'(DEPTH);
  assign empty = count == '0;
  assign write = push && !full;
  assign tail = pop ? count - 1'b1 : count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (write && !pop) begin
      count <= count + 1'b1;
    end else if (pop && !write) begin
      count <= count - 1'b1;
    end
  end

  // The queue moves up on a pop, so the head is always slot 0 and the engine
  // reads it without a multiplexer. The entry stays at the head until its
  // result has been written back, so an empty queue also means that no ring
  // read or result is in flight.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_cycle[i] = slot_cycle[i];
      next_alignment[i] = slot_alignment[i];
      next_same_cycle[i] = slot_same_cycle[i];
      next_second_alignment[i] = slot_second_alignment[i];
      next_last[i] = slot_last[i];
    end
    if (pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        next_cycle[i] = slot_cycle[i+1];
        next_alignment[i] = slot_alignment[i+1];
        next_same_cycle[i] = slot_same_cycle[i+1];
        next_second_alignment[i] = slot_second_alignment[i+1];
        next_last[i] = slot_last[i+1];
      end
    end
    for (int i = 0; i < DEPTH; i++) begin
      if (write && (tail == COUNT_BITS'(i))) begin
        next_cycle[i] = push_cycle;
        next_alignment[i] = push_alignment;
        next_same_cycle[i] = push_same_cycle;
        next_second_alignment[i] = push_second_alignment;
        next_last[i] = push_last;
      end
    end
  end

  // slots hold between a write and a pop
  drd_clock_gate u_slot_gate (
    .clk(clk),
    .enable(write || pop),
    .test_enable(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_cycle <= next_cycle;
    slot_alignment <= next_alignment;
    slot_same_cycle <= next_same_cycle;
    slot_second_alignment <= next_second_alignment;
    slot_last <= next_last;
  end

  assign head_cycle = slot_cycle[0];
  assign head_alignment = slot_alignment[0];
  assign head_same_cycle = slot_same_cycle[0];
  assign head_second_alignment = slot_second_alignment[0];
  assign head_last = slot_last[0];

endmodule
