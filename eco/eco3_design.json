{
  "top": "xbar",
  "files": [
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sram_1p.sv",
    "build/eco3/src/rtl/sram_2p.sv",
    "build/eco3/src/rtl/ingress_port.sv",
    "build/eco3/src/rtl/islip_sched.sv",
    "build/eco3/src/rtl/xbar_switch.sv",
    "build/eco3/src/rtl/label_lookup.sv",
    "build/eco3/src/rtl/ctrl_unit.sv",
    "build/eco3/src/rtl/out_descriptors.sv",
    "build/eco3/src/rtl/out_egress.sv",
    "build/eco3/src/rtl/out_module.sv",
    "build/eco3/src/rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.615,
      "target_ns": 9.615
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "xbar_tb",
    "files": [
      "build/eco3/src/model/xbar_ref_pkg.sv",
      "build/eco3/src/tb/xbar_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=merge",
      "+test=admission",
      "+test=control",
      "+test=breach",
      "+test=models",
      "+test=backpressure +seed=1",
      "+test=reset",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=review"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/xbar_ref_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/xbar_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_cell_time",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
