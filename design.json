{
  "top": "pcc_demap",
  "files": [
    "rtl/reset_sync.v",
    "rtl/sample_path.v",
    "rtl/through_bus.v",
    "rtl/pcc_demap.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false},
    {"port": "pwr_sw_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["RM_IHPSG13_1P_256x16_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/pcc_demap_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
