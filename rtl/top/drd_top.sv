module drd_top
  import drd_pkg::*;
(
  input  logic                       lclk,
  input  logic                       hclk,
  input  logic                       tclk,
  input  logic                       lrst_n,
  input  logic                       hrst_n,

  input  logic [SAMPLE_BUS_BITS-1:0] fe0_sample,
  input  logic                       fe0_window_open,
  input  logic                       fe0_window_close,
  output logic [7:0]                 fe0_phase_preset,
  input  logic [SAMPLE_BUS_BITS-1:0] fe1_sample,
  input  logic                       fe1_window_open,
  input  logic                       fe1_window_close,
  output logic [7:0]                 fe1_phase_preset,
  input  logic [SAMPLE_BUS_BITS-1:0] fe2_sample,
  input  logic                       fe2_window_open,
  input  logic                       fe2_window_close,
  output logic [7:0]                 fe2_phase_preset,
  input  logic [SAMPLE_BUS_BITS-1:0] fe3_sample,
  input  logic                       fe3_window_open,
  input  logic                       fe3_window_close,
  output logic [7:0]                 fe3_phase_preset,

  output logic                       rpt_valid,
  output logic [63:0]                rpt_data,
  output logic                       rpt_last,
  input  logic                       rpt_ready,

  input  logic                       ahb_hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                ahb_haddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]                 ahb_hburst,
  input  logic [3:0]                 ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic [31:0]                ahb_hrdata,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,

  input  logic                       test_mode,
  input  logic                       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]                scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0]                scan_out
);

  // clocks and reset
  logic                          lclk_root;
  logic                          hclk_root;
  logic                          lclk_store;
  logic                          lclk_bank;
  logic                          lrst_sync_n;
  logic                          store_gate_enable_q;

  // window control and partitions
  logic [3:0]                    window_open;
  logic [3:0]                    window_close;
  logic [3:0][7:0]               phase_preset;
  logic [3:0]                    port_clock_enable;
  logic [3:0]                    port_window_start;
  logic [3:0]                    port_window_end;
  logic [3:0]                    port_busy;
  logic [3:0]                    port_cand_request;
  logic [3:0]                    port_cand_ready;
  logic [3:0]                    port_cand_valid;
  logic [3:0]                    port_cand_last;
  logic [3:0][CAND_BITS-1:0]     port_cand_data;
  logic [3:0]                    port_list_drop;
  logic [3:0]                    port_queue_full;
  logic [3:0][15:0]              cfg_pattern;
  logic [3:0][3:0]               cfg_length;
  logic [3:0][7:0]               cfg_threshold;
  logic [3:0][2:0]               cfg_energy_shift;

  logic [3:0]                    merge_request;
  logic [3:0][SEQUENCE_BITS-1:0] sequence_number;
  logic [3:0][7:0]               collision_spacing;
  logic [3:0][7:0]               collision_ratio;
  logic [3:0]                    preset_update;
  logic [FRACTION_BITS-1:0]      preset_fraction;
  logic [3:0]                    reports_done;
  logic                          merge_active;

  logic [3:0]                    status_open;
  logic [3:0]                    status_draining;
  logic [3:0][15:0]              completed_count;
  logic [3:0][15:0]              dropped_count;
  logic [3:0][15:0]              strobe_error_count;
  logic [3:0][15:0]              list_lost_count;
  logic [3:0][15:0]              queue_full_count;
  logic [15:0]                   active_collision;
  logic [3:0][7:0]               preset_value;
  logic [3:0]                    preset_override;

  // report store
  logic                          report_valid;
  logic [REPORT_BITS-1:0]        report;
  logic                          report_taken;
  logic                          store_overflow_clear;
  logic [8:0]                    store_level;
  logic                          store_overflow;
  logic                          store_high_water_clear;
  logic                          store_high_water;
  logic [15:0]                   store_dropped;
  logic                          store_occupied;

  // register bridge
  logic                          bridge_request;
  logic                          bridge_acknowledge;
  logic                          bridge_write;
  logic [8:2]                    bridge_address;
  logic [31:0]                   bridge_write_data;
  logic [31:0]                   bridge_read_data;
  logic                          bank_access;
  logic                          bank_gate_enable;
  logic                          store_clear_start;

  drd_clock_mux u_lclk_mux (
    .clk_function(lclk),
    .clk_test(tclk),
    .select_test(test_mode),
    .clk_out(lclk_root)
  );

  drd_clock_mux u_hclk_mux (
    .clk_function(hclk),
    .clk_test(tclk),
    .select_test(test_mode),
    .clk_out(hclk_root)
  );

  drd_reset_sync u_lrst_sync (
    .clk(lclk_root),
    .rst_in_n(lrst_n),
    .test_mode(test_mode),
    .rst_out_n(lrst_sync_n)
  );

  // merge, collision and report store gate
  always_ff @(posedge lclk_root or negedge lrst_sync_n) begin
    if (!lrst_sync_n) begin
      store_gate_enable_q <= 1'b0;
    end else begin
      store_gate_enable_q <= (|merge_request) | merge_active | store_occupied | store_clear_start;
    end
  end

  drd_clock_gate u_store_gate (
    .clk(lclk_root),
    .enable(store_gate_enable_q),
    .test_enable(scan_en),
    .gated_clk(lclk_store)
  );

  // register bank gate
  drd_clock_gate u_bank_gate (
    .clk(lclk_root),
    .enable(bank_gate_enable),
    .test_enable(scan_en),
    .gated_clk(lclk_bank)
  );

  // front-end ports
  assign window_open = {fe3_window_open, fe2_window_open, fe1_window_open, fe0_window_open};
  assign window_close = {fe3_window_close, fe2_window_close, fe1_window_close, fe0_window_close};
  assign fe0_phase_preset = phase_preset[0];
  assign fe1_phase_preset = phase_preset[1];
  assign fe2_phase_preset = phase_preset[2];
  assign fe3_phase_preset = phase_preset[3];

  for (genvar p = 0; p < 4; p++) begin : gen_window
    drd_window_control u_window_control (
      .clk(lclk_root),
      .rst_n(lrst_sync_n),
      .window_open(window_open[p]),
      .window_close(window_close[p]),
      .phase_preset(phase_preset[p]),
      .clock_enable(port_clock_enable[p]),
      .window_start(port_window_start[p]),
      .window_end(port_window_end[p]),
      .busy(port_busy[p]),
      .cand_request(port_cand_request[p]),
      .event_list_drop(port_list_drop[p]),
      .event_queue_full(port_queue_full[p]),
      .merge_request(merge_request[p]),
      .sequence_number(sequence_number[p]),
      .collision_spacing(collision_spacing[p]),
      .collision_ratio(collision_ratio[p]),
      .preset_update(preset_update[p]),
      .preset_fraction(preset_fraction),
      .reports_done(reports_done[p]),
      .active_collision(active_collision),
      .preset_value(preset_value[p]),
      .preset_override(preset_override[p]),
      .status_open(status_open[p]),
      .status_draining(status_draining[p]),
      .completed_count(completed_count[p]),
      .dropped_count(dropped_count[p]),
      .strobe_error_count(strobe_error_count[p]),
      .list_lost_count(list_lost_count[p]),
      .queue_full_count(queue_full_count[p])
    );
  end

  // port partitions
  drd_port u_port0 (
    .lclk(lclk_root),
    .lrst_n(lrst_sync_n),
    .clock_enable(port_clock_enable[0]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .window_start(port_window_start[0]),
    .window_end(port_window_end[0]),
    .cfg_pattern(cfg_pattern[0]),
    .cfg_length(cfg_length[0]),
    .cfg_threshold(cfg_threshold[0]),
    .cfg_energy_shift(cfg_energy_shift[0]),
    .sample(fe0_sample),
    .cand_request(port_cand_request[0]),
    .cand_ready(port_cand_ready[0]),
    .cand_valid(port_cand_valid[0]),
    .cand_data(port_cand_data[0]),
    .cand_last(port_cand_last[0]),
    .busy(port_busy[0]),
    .event_list_drop(port_list_drop[0]),
    .event_queue_full(port_queue_full[0])
  );

  drd_port u_port1 (
    .lclk(lclk_root),
    .lrst_n(lrst_sync_n),
    .clock_enable(port_clock_enable[1]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .window_start(port_window_start[1]),
    .window_end(port_window_end[1]),
    .cfg_pattern(cfg_pattern[1]),
    .cfg_length(cfg_length[1]),
    .cfg_threshold(cfg_threshold[1]),
    .cfg_energy_shift(cfg_energy_shift[1]),
    .sample(fe1_sample),
    .cand_request(port_cand_request[1]),
    .cand_ready(port_cand_ready[1]),
    .cand_valid(port_cand_valid[1]),
    .cand_data(port_cand_data[1]),
    .cand_last(port_cand_last[1]),
    .busy(port_busy[1]),
    .event_list_drop(port_list_drop[1]),
    .event_queue_full(port_queue_full[1])
  );

  drd_port u_port2 (
    .lclk(lclk_root),
    .lrst_n(lrst_sync_n),
    .clock_enable(port_clock_enable[2]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .window_start(port_window_start[2]),
    .window_end(port_window_end[2]),
    .cfg_pattern(cfg_pattern[2]),
    .cfg_length(cfg_length[2]),
    .cfg_threshold(cfg_threshold[2]),
    .cfg_energy_shift(cfg_energy_shift[2]),
    .sample(fe2_sample),
    .cand_request(port_cand_request[2]),
    .cand_ready(port_cand_ready[2]),
    .cand_valid(port_cand_valid[2]),
    .cand_data(port_cand_data[2]),
    .cand_last(port_cand_last[2]),
    .busy(port_busy[2]),
    .event_list_drop(port_list_drop[2]),
    .event_queue_full(port_queue_full[2])
  );

  drd_port u_port3 (
    .lclk(lclk_root),
    .lrst_n(lrst_sync_n),
    .clock_enable(port_clock_enable[3]),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .window_start(port_window_start[3]),
    .window_end(port_window_end[3]),
    .cfg_pattern(cfg_pattern[3]),
    .cfg_length(cfg_length[3]),
    .cfg_threshold(cfg_threshold[3]),
    .cfg_energy_shift(cfg_energy_shift[3]),
    .sample(fe3_sample),
    .cand_request(port_cand_request[3]),
    .cand_ready(port_cand_ready[3]),
    .cand_valid(port_cand_valid[3]),
    .cand_data(port_cand_data[3]),
    .cand_last(port_cand_last[3]),
    .busy(port_busy[3]),
    .event_list_drop(port_list_drop[3]),
    .event_queue_full(port_queue_full[3])
  );

  // the top's own chains are stitched after placement
  assign scan_out[17:16] = 2'b00;

  drd_merge u_merge (
    .clk(lclk_store),
    .rst_n(lrst_sync_n),
    .request(merge_request),
    .sequence_number(sequence_number),
    .collision_spacing(collision_spacing),
    .collision_ratio(collision_ratio),
    .cand_ready(port_cand_ready),
    .cand_valid(port_cand_valid),
    .cand_last(port_cand_last),
    .cand_data(port_cand_data),
    .active(merge_active),
    .preset_update(preset_update),
    .preset_fraction(preset_fraction),
    .reports_done(reports_done),
    .report_valid(report_valid),
    .report(report),
    .report_taken(report_taken)
  );

  drd_report_store u_report_store (
    .clk(lclk_store),
    .rst_n(lrst_sync_n),
    .report_valid(report_valid),
    .report(report),
    .report_taken(report_taken),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .rpt_ready(rpt_ready),
    .overflow_clear(store_overflow_clear),
    .high_water_clear(store_high_water_clear),
    .level(store_level),
    .overflow(store_overflow),
    .high_water(store_high_water),
    .dropped(store_dropped),
    .occupied(store_occupied)
  );

  // AHB slave and register bridge
  drd_ahb_slave u_ahb_slave (
    .clk(hclk_root),
    .rst_n(hrst_n),
    .lclk_rst_n(lrst_sync_n),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr[8:0]),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hrdata(ahb_hrdata),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .request(bridge_request),
    .acknowledge(bridge_acknowledge),
    .write(bridge_write),
    .address(bridge_address),
    .write_data(bridge_write_data),
    .read_data(bridge_read_data)
  );

  drd_bridge_lclk u_bridge_lclk (
    .clk(lclk_root),
    .rst_n(lrst_sync_n),
    .request(bridge_request),
    .acknowledge(bridge_acknowledge),
    .write(bridge_write),
    .address(bridge_address),
    .store_clear_bit(bridge_write_data[16] | bridge_write_data[17]),
    .bank_access(bank_access),
    .bank_gate_enable(bank_gate_enable),
    .store_clear_start(store_clear_start)
  );

  drd_register_bank u_register_bank (
    .clk(lclk_bank),
    .rst_n(lrst_sync_n),
    .access(bank_access),
    .write(bridge_write),
    .address(bridge_address),
    .write_data(bridge_write_data),
    .read_data(bridge_read_data),
    .cfg_pattern(cfg_pattern),
    .cfg_length(cfg_length),
    .cfg_threshold(cfg_threshold),
    .cfg_energy_shift(cfg_energy_shift),
    .active_collision(active_collision),
    .preset_value(preset_value),
    .preset_override(preset_override),
    .store_overflow_clear(store_overflow_clear),
    .store_high_water_clear(store_high_water_clear),
    .status_open(status_open),
    .status_draining(status_draining),
    .preset_pin(phase_preset),
    .completed_count(completed_count),
    .dropped_count(dropped_count),
    .strobe_error_count(strobe_error_count),
    .list_lost_count(list_lost_count),
    .queue_full_count(queue_full_count),
    .store_level(store_level),
    .store_overflow(store_overflow),
    .store_high_water(store_high_water),
    .store_dropped(store_dropped)
  );

endmodule
