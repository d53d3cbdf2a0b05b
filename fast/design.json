{
  "top": "xbar",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p.sv",
    "rtl/sram_2p.sv",
    "rtl/ingress_port.sv",
    "rtl/islip_sched.sv",
    "rtl/xbar_switch.sv",
    "rtl/label_lookup.sv",
    "rtl/ctrl_unit.sv",
    "rtl/out_descriptors.sv",
    "rtl/out_egress.sv",
    "rtl/out_module.sv",
    "rtl/xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.0,
      "target_ns": 8.0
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
      "model/xbar_ref_pkg.sv",
      "tb/xbar_tb.sv"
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
    "config": "fast/config.mk",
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
