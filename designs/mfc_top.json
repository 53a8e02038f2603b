{
  "top": "mfc_top",
  "files": [
    "rtl/common/mfc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/pipe/mfc_compare.sv",
    "rtl/pipe/mfc_entry_check.sv",
    "rtl/pipe/mfc_sweeper.sv",
    "rtl/pipe/mfc_cache.sv",
    "rtl/pipe/mfc_front_hash.sv",
    "rtl/pipe/mfc_front_inner.sv",
    "rtl/pipe/mfc_front_outer.sv",
    "rtl/pipe/mfc_front_select.sv",
    "rtl/pipe/mfc_front_walker.sv",
    "rtl/pipe/mfc_front_window.sv",
    "rtl/pipe/mfc_front.sv",
    "rtl/pipe/mfc_outq.sv",
    "rtl/pipe/mfc_regs.sv",
    "rtl/pipe/sram_256x128.sv",
    "rtl/pipe/mfc_pipe.sv",
    "rtl/top/mfc_inflight_fifo.sv",
    "rtl/top/mfc_merge_lane.sv",
    "rtl/top/mfc_skid_slice.sv",
    "rtl/top/mfc_merge.sv",
    "rtl/top/mfc_reg_bridge.sv",
    "rtl/top/mfc_reg_slave.sv",
    "rtl/top/mfc_spine_chain.sv",
    "rtl/top/mfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_reg", "period_ns": 2.0, "target_ns": 2.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {
    "top": "mfc_top_tb",
    "files": ["tb/model/mfc_model_pkg.sv", "tb/mfc_bench_pkg.sv", "tb/mfc_top_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=merge_order",
      "+test=staggered",
      "+test=one_port_misses",
      "+test=core_reset",
      "+test=register_reset",
      "+test=register_reset_read",
      "+test=axi",
      "+test=disabled",
      "+test=random",
      "+test=quiet_port",
      "+test=cache"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/mfc_model_pkg.sv",
  "macros": ["fakeram_256x128", "mfc_pipe"],
  "platform": "asap7",
  "flow": {"config": "flow/mfc_top/setup.tcl", "sdc": ["constraints/mfc_top.sdc"]},
  "goal": {"figure": "bench_header_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
