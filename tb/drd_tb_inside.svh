  // These checks and deposits reach signals inside the design, so only the
  // project's own builds define DRD_TB_INSIDE (tb/files.f). The sign-off
  // command's bench stops at the design's ports, and its mutant and
  // gate-level runs flatten the design.

  // edges after a partition's reset release with clock_enable still low
  localparam int RELEASE_QUIET_EDGES = 2;

  // idle cycles after which every regional gate's enable is low
  localparam int IDLE_GATE_CYCLES = 2;

  wire [3:0] part_lrst_n = {dut.u_port3.lrst_n, dut.u_port2.lrst_n, dut.u_port1.lrst_n, dut.u_port0.lrst_n};
  wire [3:0] part_clock_enable = {dut.u_port3.clock_enable, dut.u_port2.clock_enable, dut.u_port1.clock_enable,
                                  dut.u_port0.clock_enable};
  wire [3:0] part_busy = {dut.u_port3.busy, dut.u_port2.busy, dut.u_port1.busy, dut.u_port0.busy};
  wire [3:0] part_cand_request = {dut.u_port3.cand_request, dut.u_port2.cand_request, dut.u_port1.cand_request,
                                  dut.u_port0.cand_request};
  wire store_gate_enable = dut.u_store_gate.enable;
  wire bank_gate_enable = dut.u_bank_gate.enable;
  // an HCLK reset does not stop an access that the LCLK side has taken
  wire bridge_handshake = dut.u_bridge_lclk.request | dut.u_bridge_lclk.acknowledge;

  int release_edges [4] = '{default: RELEASE_QUIET_EDGES};
  int release_checks = 0;
  int idle_cycles = 0;
  int idle_checks = 0;
  int idle_latest = -1;

  // windows closed, lists streamed, store drained, no AHB access
  function automatic bit block_idle();
    if (!armed || lrst_n !== 1'b1 || hrst_n !== 1'b1 || quiet > 0)
      return 0;
    if (ahb_busy || request_pending || ahb_hsel !== 1'b0 || bridge_handshake !== 1'b0)
      return 0;
    if (rpt_valid !== 1'b0 || reports_pending())
      return 0;
    for (int p = 0; p < 4; p++)
      if (port_state[p] == PORT_OPEN || part_busy[p] !== 1'b0 || part_cand_request[p] !== 1'b0)
        return 0;
    return 1;
  endfunction

  function automatic void check_inside();
    if (!armed)
      return;
    // The partitions' lrst_n is bounded by set_max_delay with hold cut, which
    // holds only while no gated edge meets its release.
    for (int p = 0; p < 4; p++) begin
      if (part_lrst_n[p] !== 1'b1) begin
        release_edges[p] = 0;
        release_checks++;
        if (part_clock_enable[p] !== 1'b0)
          fail($sformatf("partition %0d: clock_enable %b at an LCLK edge with its lrst_n low", p, part_clock_enable[p]));
      end else if (release_edges[p] < RELEASE_QUIET_EDGES) begin
        release_edges[p]++;
        release_checks++;
        if (part_clock_enable[p] !== 1'b0)
          fail($sformatf("partition %0d: clock_enable %b at LCLK edge %0d after its lrst_n release", p,
                         part_clock_enable[p], release_edges[p]));
      end
    end
    // regional gates in idle
    idle_cycles = block_idle() ? idle_cycles + 1 : 0;
    if (idle_cycles > 0 && (part_clock_enable !== 4'b0000 || store_gate_enable !== 1'b0 || bank_gate_enable !== 1'b0)
        && idle_cycles - 1 > idle_latest)
      idle_latest = idle_cycles - 1;
    if (idle_cycles > IDLE_GATE_CYCLES) begin
      idle_checks++;
      for (int p = 0; p < 4; p++)
        if (part_clock_enable[p] !== 1'b0)
          fail($sformatf("partition %0d: clock_enable %b after %0d idle cycles", p, part_clock_enable[p], idle_cycles - 1));
      if (store_gate_enable !== 1'b0)
        fail($sformatf("merge and store gate: enable %b after %0d idle cycles", store_gate_enable, idle_cycles - 1));
      if (bank_gate_enable !== 1'b0)
        fail($sformatf("register bank gate: enable %b after %0d idle cycles", bank_gate_enable, idle_cycles - 1));
    end
  endfunction

  // wait for idle and a few checked edges
  task automatic check_idle_gates(string where);
    int start;
    start = lcount;
    while (idle_cycles <= IDLE_GATE_CYCLES + 2 && lcount - start < 200)
      @(negedge lclk);
    if (idle_cycles <= IDLE_GATE_CYCLES + 2)
      fail($sformatf("%s: the block is not idle within 200 cycles", where));
  endtask

  function automatic void report_inside();
    string latest;
    if (idle_latest < 0)
      latest = "no gate enable high in idle";
    else if (idle_latest == 0)
      latest = "the last gate enable low 1 cycle into idle";
    else
      latest = $sformatf("the last gate enable low %0d cycles into idle", idle_latest + 1);
    note($sformatf("inside checks: %0d partition edges in or after reset, %0d idle edges with all six gates checked, %s",
                   release_checks, idle_checks, latest));
  endfunction

  // WINDOWS.completed counts at most once a window, and the bench sees
  // PEAK_EVENTS.queue_full only in a window's five reports, so neither can be
  // driven to its maximum in a run. Both are deposited a few events short of
  // it while every port is idle, between LCLK edges.
  task automatic preload_window_counters(int value);
    @(negedge lclk);
    dut.gen_window[0].u_window_control.completed_q = 16'(value);
    dut.gen_window[1].u_window_control.completed_q = 16'(value);
    dut.gen_window[2].u_window_control.completed_q = 16'(value);
    dut.gen_window[3].u_window_control.completed_q = 16'(value);
    dut.gen_window[0].u_window_control.queue_full_count_q = 16'(value);
    dut.gen_window[1].u_window_control.queue_full_count_q = 16'(value);
    dut.gen_window[2].u_window_control.queue_full_count_q = 16'(value);
    dut.gen_window[3].u_window_control.queue_full_count_q = 16'(value);
    for (int p = 0; p < 4; p++) begin
      windows_completed[p] = value;
      queue_full_min[p] = value;
      queue_full_max[p] = value;
    end
    note($sformatf("WINDOWS.completed and PEAK_EVENTS.queue_full of every port deposited at %0d", value));
  endtask
