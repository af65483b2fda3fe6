module drd_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lclk_rst_n,

  input  logic        hsel,
  input  logic [8:0]  haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  output logic        request,
  input  logic        acknowledge,
  output logic        write,
  output logic [8:2]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    START,
    REQUEST,
    DONE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t      state_q;
  state_t      state_d;
  logic        request_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic        format_error_q;
  logic        write_q;
  logic [8:2]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] read_data_q;

  logic        acknowledge_sync;
  logic        lclk_ready;
  logic        transfer;
  logic        taking;
  logic        port_register;
  logic        global_register;
  logic        mapped;

  // the acknowledge, with no reset: after an lclk reset the transfer
  // sequence waits for the lclk reset state, and after hrst_n the level is
  // true from the first cycle
  drd_sync_plain #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk(clk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // the lclk reset state. The lclk reset clears only the first stage, so
  // the transfer sequence sees it on an hclk edge like any input
  drd_sync_first_clear #(
    .WIDTH(1)
  ) u_lclk_sync (
    .clk(clk),
    .clear_n(lclk_rst_n),
    .d(1'b1),
    .q(lclk_ready)
  );

  assign transfer = hsel & hready & htrans[1];
  assign taking = (state_q == IDLE) | (state_q == DONE) | (state_q == ERROR_SECOND);

  // register map
  assign port_register = ~address_q[8] & (address_q[5:2] <= 4'd10);
  assign global_register = address_q[8] & (address_q[7:2] <= 6'd5);
  assign mapped = port_register | global_register;

  // transfer sequence
  always_comb begin
    state_d = state_q;
    case (state_q)
      IDLE, DONE, ERROR_SECOND: begin
        state_d = transfer ? DECODE : IDLE;
      end
      DECODE: begin
        if (format_error_q || !mapped || !lclk_ready) begin
          state_d = ERROR_FIRST;
        end else begin
          state_d = START;
        end
      end
      START: begin
        if (!lclk_ready) begin
          state_d = ERROR_FIRST;
        end else if (!acknowledge_sync) begin
          state_d = REQUEST;
        end
      end
      REQUEST: begin
        if (!lclk_ready) begin
          state_d = ERROR_FIRST;
        end else if (acknowledge_sync) begin
          state_d = DONE;
        end
      end
      ERROR_FIRST: begin
        state_d = ERROR_SECOND;
      end
      default: begin
        state_d = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      format_error_q <= 1'b0;
    end else begin
      state_q <= state_d;
      request_q <= (state_d == REQUEST);
      hreadyout_q <= (state_d == IDLE) | (state_d == DONE) | (state_d == ERROR_SECOND);
      hresp_q <= (state_d == ERROR_FIRST) | (state_d == ERROR_SECOND);
      if (taking && transfer) begin
        format_error_q <= (hsize != 3'd2) | (haddr[1:0] != 2'd0);
      end
    end
  end

  // held command and data, qualified by the handshake
  always_ff @(posedge clk) begin
    if (taking && transfer) begin
      address_q <= haddr[8:2];
      write_q <= hwrite;
    end
    if (state_q == DECODE && write_q) begin
      write_data_q <= hwdata;
    end
    if (state_q == REQUEST && state_d == DONE && !write_q) begin
      read_data_q <= read_data;
    end
  end

  assign hrdata = read_data_q;
  assign hreadyout = hreadyout_q;
  assign hresp = hresp_q;
  assign request = request_q;
  assign write = write_q;
  assign address = address_q;
  assign write_data = write_data_q;

endmodule
