{
  "top": "drd_port",
  "files": [
    "rtl/common/drd_pkg.sv",
    "rtl/common/drd_clock_gate.sv",
    "rtl/common/drd_sram_2p_256x16.sv",
    "rtl/common/drd_sram_2p_256x32.sv",
    "rtl/port/drd_port.sv",
    "rtl/port/drd_port_control.sv",
    "rtl/port/drd_port_correlator.sv",
    "rtl/port/drd_port_fine_queue.sv",
    "rtl/port/drd_port_fine_timing.sv",
    "rtl/port/drd_port_ingress.sv",
    "rtl/port/drd_port_list.sv",
    "rtl/port/drd_port_picker.sv",
    "rtl/port/drd_port_ring.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 8.037,
      "target_ns": 8.037
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "drd_tb",
    "files": [
      "rtl/common/drd_clock_mux.sv",
      "rtl/common/drd_reset_sync.sv",
      "rtl/common/drd_sram_1p_256x64.sv",
      "rtl/common/drd_sync.sv",
      "rtl/top/drd_top.sv",
      "rtl/top/drd_ahb_slave.sv",
      "rtl/top/drd_bridge_lclk.sv",
      "rtl/top/drd_merge.sv",
      "rtl/top/drd_pair_check.sv",
      "rtl/top/drd_register_bank.sv",
      "rtl/top/drd_report_store.sv",
      "rtl/top/drd_sync_first_clear.sv",
      "rtl/top/drd_sync_plain.sv",
      "rtl/top/drd_window_control.sv",
      "model/drd_model_pkg.sv",
      "tb/drd_stimulus_pkg.sv",
      "tb/drd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=peaks",
      "+test=merge",
      "+test=strobes",
      "+test=queue",
      "+test=store",
      "+test=registers",
      "+test=resets",
      "+test=bridge",
      "+test=truncation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/drd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/drd_port/config.mk",
    "sdc": [
      "constraints/drd_port/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sustained_bits_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
