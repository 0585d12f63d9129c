{
  "top": "knoll_stx",
  "files": [
    "rtl/stx_sync.sv",
    "rtl/stx_reset_sync.sv",
    "rtl/stx_clear_sync.sv",
    "rtl/stx_clock_gate.sv",
    "rtl/stx_ring_sram.sv",
    "rtl/stx_bp_sram.sv",
    "rtl/stx_cfg_port.sv",
    "rtl/stx_regs.sv",
    "rtl/stx_ingress.sv",
    "rtl/stx_ring.sv",
    "rtl/stx_accum.sv",
    "rtl/stx_dp_lane.sv",
    "rtl/stx_dp.sv",
    "rtl/stx_traceback.sv",
    "rtl/stx_decision.sv",
    "rtl/stx_height.sv",
    "rtl/stx_egress.sv",
    "rtl/knoll_stx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.33,
      "target_ns": 8.33
    },
    {
      "port": "cfg_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "knoll_stx_tb",
    "files": [
      "tb/stx_activity_pkg.sv",
      "tb/knoll_stx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=frames",
      "+test=framing",
      "+test=regs",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=stop",
      "+test=saturate",
      "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=resets +seed=4 +verilator+rand+reset+2 +verilator+seed+4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/knoll_stx_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/knoll_stx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
