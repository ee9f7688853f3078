{
  "top": "enargite_switch",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p_64x64.sv",
    "rtl/ingress_ctrl.sv",
    "rtl/head_spine.sv",
    "rtl/promotion_unit.sv",
    "rtl/ring_core_regs.sv",
    "rtl/ring_node.sv",
    "rtl/age_arbiter.sv",
    "rtl/xbar_column.sv",
    "rtl/output_staging.sv",
    "rtl/egress_credit.sv",
    "rtl/output_port.sv",
    "rtl/enargite_switch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "enargite_tb",
    "files": [
      "tb/models/AND2x2_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/enargite_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=congestion",
      "+test=alternating",
      "+test=destinations",
      "+test=pressure",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_skew",
      "+test=ring_reset_write",
      "+test=config",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64",
    "output_port"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/enargite_switch/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
