{
  "top": "scm_top",
  "files": [
    "rtl/scm_pkg.sv",
    "rtl/scm_top.sv",
    "rtl/scm_conn_engine.sv",
    "rtl/scm_open_arbiter.sv",
    "rtl/scm_bind_alloc.sv",
    "rtl/scm_xbar.sv",
    "rtl/scm_context.sv",
    "rtl/scm_sram_512x32.sv",
    "rtl/scm_csr.sv",
    "rtl/scm_csr_bridge.sv",
    "rtl/scm_clock_gate.sv",
    "rtl/scm_sync.sv",
    "rtl/scm_reset_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "reg_clk", "period_ns": 40, "target_ns": 40}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "scm_tb",
    "files": ["tb/scm_ref_model.sv", "tb/scm_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=open_answers",
      "+test=outbound",
      "+test=crossing",
      "+test=credit",
      "+test=abort",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=id_rewrite",
      "+test=key_order,csr_spacing,error_count +reg_period_ps=39996 +reg_phase_ps=7300",
      "+test=break_wait",
      "+test=link_edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/scm_ref_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["flow/constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
