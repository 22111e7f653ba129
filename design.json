{
  "top": "pcc_demap",
  "files": [
    "rtl/aon_registers.v",
    "rtl/canceller.v",
    "rtl/canceller_registers.v",
    "rtl/clock_gate.v",
    "rtl/coef_store.v",
    "rtl/delay_loop.v",
    "rtl/demapper.v",
    "rtl/iso_clamp.v",
    "rtl/label_minima.v",
    "rtl/llr_buffer.v",
    "rtl/llr_lane.v",
    "rtl/mac_lane.v",
    "rtl/nco.v",
    "rtl/nlms_norm.v",
    "rtl/noise_tracker.v",
    "rtl/point_distance.v",
    "rtl/point_table.v",
    "rtl/power_control.v",
    "rtl/replica_window.v",
    "rtl/reset_sync.v",
    "rtl/residual_est.v",
    "rtl/residual_table.v",
    "rtl/ring_node.v",
    "rtl/ring_skip.v",
    "rtl/rotator.v",
    "rtl/sample_path.v",
    "rtl/sincos_table.v",
    "rtl/sram_256x16.v",
    "rtl/sram_256x32.v",
    "rtl/sync_2ff.v",
    "rtl/through_bus.v",
    "rtl/pcc_demap.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "clk_ring",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "pwr_sw_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcc_demap_tb",
    "files": [
      "tb/pcc_demap_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=apsk16",
      "+test=canc_off",
      "+test=power_cycle",
      "+test=resets",
      "+test=ring",
      "+test=backpressure",
      "+test=delay_step",
      "+test=doppler",
      "+test=search",
      "+test=power_cycle +extra_samples=400",
      "+test=residual"
    ],
    "defines": [
      "FUNCTIONAL"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pcc_demap_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/pcc_demap_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
