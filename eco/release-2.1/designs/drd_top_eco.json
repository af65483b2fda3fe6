{
  "top": "drd_top",
  "files": [
    "build/eco/rtl/common/drd_pkg.sv",
    "build/eco/rtl/common/drd_clock_gate.sv",
    "build/eco/rtl/common/drd_clock_mux.sv",
    "build/eco/rtl/common/drd_reset_sync.sv",
    "build/eco/rtl/common/drd_sram_1p_256x64.sv",
    "build/eco/rtl/common/drd_sram_2p_256x16.sv",
    "build/eco/rtl/common/drd_sram_2p_256x32.sv",
    "build/eco/rtl/common/drd_sync.sv",
    "build/eco/rtl/port/drd_port.sv",
    "build/eco/rtl/port/drd_port_control.sv",
    "build/eco/rtl/port/drd_port_correlator.sv",
    "build/eco/rtl/port/drd_port_fine_queue.sv",
    "build/eco/rtl/port/drd_port_fine_timing.sv",
    "build/eco/rtl/port/drd_port_ingress.sv",
    "build/eco/rtl/port/drd_port_list.sv",
    "build/eco/rtl/port/drd_port_picker.sv",
    "build/eco/rtl/port/drd_port_ring.sv",
    "build/eco/rtl/top/drd_top.sv",
    "build/eco/rtl/top/drd_ahb_slave.sv",
    "build/eco/rtl/top/drd_bridge_lclk.sv",
    "build/eco/rtl/top/drd_merge.sv",
    "build/eco/rtl/top/drd_pair_check.sv",
    "build/eco/rtl/top/drd_register_bank.sv",
    "build/eco/rtl/top/drd_report_store.sv",
    "build/eco/rtl/top/drd_window_control.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "lclk",
      "period_ns": 8.037,
      "target_ns": 8.037
    },
    {
      "port": "hclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tclk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "lrst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hrst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drd_tb",
    "files": [
      "build/eco/model/drd_model_pkg.sv",
      "build/eco/tb/drd_stimulus_pkg.sv",
      "build/eco/tb/drd_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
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
      "+test=truncation",
      "+test=counters",
      "+test=high_water"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/model/drd_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "drd_port"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/drd_top/config.mk",
    "sdc": [
      "constraints/drd_top/func.sdc"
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
