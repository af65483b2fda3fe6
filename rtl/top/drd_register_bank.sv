module drd_register_bank (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             access,
  input  logic             write,
  input  logic [8:2]       address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]      write_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      read_data,

  output logic [3:0][15:0] cfg_pattern,
  output logic [3:0][3:0]  cfg_length,
  output logic [3:0][7:0]  cfg_threshold,
  output logic [3:0][2:0]  cfg_energy_shift,
  output logic [15:0]      active_collision,
  output logic [3:0][7:0]  preset_value,
  output logic [3:0]       preset_override,
  output logic             store_overflow_clear,
  output logic             store_high_water_clear,

  input  logic [3:0]       status_open,
  input  logic [3:0]       status_draining,
  input  logic [3:0][7:0]  preset_pin,
  input  logic [3:0][15:0] completed_count,
  input  logic [3:0][15:0] dropped_count,
  input  logic [3:0][15:0] strobe_error_count,
  input  logic [3:0][15:0] list_lost_count,
  input  logic [3:0][15:0] queue_full_count,
  input  logic [8:0]       store_level,
  input  logic             store_overflow,
  input  logic             store_high_water,
  input  logic [15:0]      store_dropped
);

  // reset values
  localparam logic [15:0] PATTERN_RESET = 16'hB5A3;
  localparam logic [3:0]  LENGTH_RESET = 4'hF;
  localparam logic [7:0]  THRESHOLD_RESET = 8'd51;
  localparam logic [2:0]  SHIFT_RESET = 3'd3;
  localparam logic [7:0]  SPACING_RESET = 8'd16;
  localparam logic [7:0]  RATIO_RESET = 8'd64;
  localparam logic [31:0] ID_VALUE = 32'h4452_4401;

  // port register offsets
  localparam logic [3:0] PATTERN = 4'd0;
  localparam logic [3:0] DETECT = 4'd1;
  localparam logic [3:0] COMMIT = 4'd2;
  localparam logic [3:0] ACTIVE_PATTERN = 4'd3;
  localparam logic [3:0] ACTIVE_DETECT = 4'd4;
  localparam logic [3:0] PRESET = 4'd5;
  localparam logic [3:0] PRESET_PIN = 4'd6;
  localparam logic [3:0] STATUS = 4'd7;
  localparam logic [3:0] WINDOWS = 4'd8;
  localparam logic [3:0] STROBE_ERRORS = 4'd9;
  localparam logic [3:0] PEAK_EVENTS = 4'd10;

  // global register offsets
  localparam logic [5:0] COLLISION = 6'd0;
  localparam logic [5:0] COLLISION_COMMIT = 6'd1;
  localparam logic [5:0] ACTIVE_COLLISION = 6'd2;
  localparam logic [5:0] STORE = 6'd3;
  localparam logic [5:0] STORE_DROPPED = 6'd4;
  localparam logic [5:0] ID = 6'd5;

  logic [3:0][15:0] pattern_q;
  logic [3:0][3:0]  length_q;
  logic [3:0][7:0]  threshold_q;
  logic [3:0][2:0]  shift_q;
  logic [3:0][15:0] active_pattern_q;
  logic [3:0][3:0]  active_length_q;
  logic [3:0][7:0]  active_threshold_q;
  logic [3:0][2:0]  active_shift_q;
  logic [3:0][7:0]  preset_value_q;
  logic [3:0]       preset_override_q;
  logic [3:0][15:0] cfg_pattern_q;
  logic [3:0][3:0]  cfg_length_q;
  logic [3:0][7:0]  cfg_threshold_q;
  logic [3:0][2:0]  cfg_shift_q;
  logic [7:0]       spacing_q;
  logic [7:0]       ratio_q;
  logic [7:0]       active_spacing_q;
  logic [7:0]       active_ratio_q;
  logic [31:0]      read_data_q;

  logic             port_write;
  logic             global_write;
  logic [1:0]       port;
  logic [3:0]       port_offset;
  logic [5:0]       global_offset;
  logic [31:0]      read_value;

  assign port = address[7:6];
  assign port_offset = address[5:2];
  assign global_offset = address[7:2];
  assign port_write = access & write & ~address[8];
  assign global_write = access & write & address[8];

  // per-port settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        pattern_q[p] <= PATTERN_RESET;
        length_q[p] <= LENGTH_RESET;
        threshold_q[p] <= THRESHOLD_RESET;
        shift_q[p] <= SHIFT_RESET;
        active_pattern_q[p] <= PATTERN_RESET;
        active_length_q[p] <= LENGTH_RESET;
        active_threshold_q[p] <= THRESHOLD_RESET;
        active_shift_q[p] <= SHIFT_RESET;
        preset_value_q[p] <= '0;
        preset_override_q[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (port_write && port == p[1:0] && port_offset == PATTERN) begin
          pattern_q[p] <= write_data[15:0];
          length_q[p] <= write_data[19:16];
        end
        if (port_write && port == p[1:0] && port_offset == DETECT) begin
          threshold_q[p] <= write_data[7:0];
          shift_q[p] <= write_data[10:8];
        end
        if (port_write && port == p[1:0] && port_offset == COMMIT && write_data[0]) begin
          active_pattern_q[p] <= pattern_q[p];
          active_length_q[p] <= length_q[p];
          active_threshold_q[p] <= threshold_q[p];
          active_shift_q[p] <= shift_q[p];
        end
        if (port_write && port == p[1:0] && port_offset == PRESET) begin
          preset_value_q[p] <= write_data[7:0];
          preset_override_q[p] <= write_data[8];
        end
      end
    end
  end

  // partition boundary registers, one bank edge behind the active set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        cfg_pattern_q[p] <= PATTERN_RESET;
        cfg_length_q[p] <= LENGTH_RESET;
        cfg_threshold_q[p] <= THRESHOLD_RESET;
        cfg_shift_q[p] <= SHIFT_RESET;
      end
    end else begin
      cfg_pattern_q <= active_pattern_q;
      cfg_length_q <= active_length_q;
      cfg_threshold_q <= active_threshold_q;
      cfg_shift_q <= active_shift_q;
    end
  end

  // collision settings
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spacing_q <= SPACING_RESET;
      ratio_q <= RATIO_RESET;
      active_spacing_q <= SPACING_RESET;
      active_ratio_q <= RATIO_RESET;
    end else begin
      if (global_write && global_offset == COLLISION) begin
        spacing_q <= write_data[7:0];
        ratio_q <= write_data[15:8];
      end
      if (global_write && global_offset == COLLISION_COMMIT && write_data[0]) begin
        active_spacing_q <= spacing_q;
        active_ratio_q <= ratio_q;
      end
    end
  end

  assign store_overflow_clear = global_write & (global_offset == STORE) & write_data[16];
  assign store_high_water_clear = global_write & (global_offset == STORE) & write_data[17];

  // read data
  always_comb begin
    read_value = '0;
    if (address[8]) begin
      case (global_offset)
        COLLISION: read_value[15:0] = {ratio_q, spacing_q};
        ACTIVE_COLLISION: read_value[15:0] = {active_ratio_q, active_spacing_q};
        STORE: begin
          read_value[8:0] = store_level;
          read_value[16] = store_overflow;
          read_value[17] = store_high_water;
        end
        STORE_DROPPED: read_value[15:0] = store_dropped;
        ID: read_value = ID_VALUE;
        default: read_value = '0;
      endcase
    end else begin
      case (port_offset)
        PATTERN: read_value[19:0] = {length_q[port], pattern_q[port]};
        DETECT: read_value[10:0] = {shift_q[port], threshold_q[port]};
        ACTIVE_PATTERN: read_value[19:0] = {active_length_q[port], active_pattern_q[port]};
        ACTIVE_DETECT: read_value[10:0] = {active_shift_q[port], active_threshold_q[port]};
        PRESET: read_value[8:0] = {preset_override_q[port], preset_value_q[port]};
        PRESET_PIN: read_value[7:0] = preset_pin[port];
        STATUS: read_value[1:0] = {status_draining[port], status_open[port]};
        WINDOWS: read_value = {dropped_count[port], completed_count[port]};
        STROBE_ERRORS: read_value[15:0] = strobe_error_count[port];
        PEAK_EVENTS: read_value = {queue_full_count[port], list_lost_count[port]};
        default: read_value = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      read_data_q <= read_value;
    end
  end

  assign read_data = read_data_q;
  assign cfg_pattern = cfg_pattern_q;
  assign cfg_length = cfg_length_q;
  assign cfg_threshold = cfg_threshold_q;
  assign cfg_energy_shift = cfg_shift_q;
  assign active_collision = {active_ratio_q, active_spacing_q};
  assign preset_value = preset_value_q;
  assign preset_override = preset_override_q;

endmodule
