{
  "top": "mfc_pipe",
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
    "rtl/pipe/mfc_pipe.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "mfc_pipe_tb",
    "files": ["tb/model/mfc_model_pkg.sv", "tb/mfc_bench_pkg.sv", "tb/mfc_pipe_tb.sv"],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=back_to_back",
      "+test=churn",
      "+test=aging",
      "+test=pseudowire",
      "+test=framing",
      "+test=backpressure",
      "+test=disabled",
      "+test=registers",
      "+test=reset",
      "+test=random",
      "+test=cache"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/model/mfc_model_pkg.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/mfc_pipe/setup.tcl", "sdc": ["constraints/mfc_pipe.sdc"]},
  "goal": {"figure": "bench_header_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
