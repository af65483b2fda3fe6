module drd_port_ring
  import drd_pkg::*;
(
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic                       write_enable,
  input  logic [7:0]                 write_address,
  input  logic [SAMPLE_BUS_BITS-1:0] write_data,
  input  logic                       read_enable,
  input  logic [7:0]                 read_address,
  output logic [SAMPLE_BUS_BITS-1:0] read_data
);

  logic [SAMPLE_BUS_BITS-1:0] macro_data;
  logic                       read_pending;
  logic                       data_clk;

  // samples 0 to 7
  drd_sram_2p_256x32 u_ring_low (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[31:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_data[31:0])
  );

  // samples 8 to 15
  drd_sram_2p_256x32 u_ring_middle (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[63:32]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_data[63:32])
  );

  // samples 16 to 19
  drd_sram_2p_256x16 u_ring_high (
    .clk(clk),
    .write_enable(write_enable),
    .write_address(write_address),
    .write_data(write_data[79:64]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(macro_data[79:64])
  );

  // The read data register loads only in the cycle after a read. Its value
  // in other cycles is never used, since the fine-timing engine takes a word
  // only in the cycle that follows its read.
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  drd_clock_gate u_data_gate (
    .clk(clk),
    .enable(read_pending),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  // The macros' clock-to-output takes most of the period, so the read data is
  // captured right at their pins with no logic in front.
  always_ff @(posedge data_clk) begin
    read_data <= macro_data;
  end

endmodule
