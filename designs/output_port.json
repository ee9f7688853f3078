{
  "top": "output_port",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/age_arbiter.sv",
    "rtl/xbar_column.sv",
    "rtl/output_staging.sv",
    "rtl/egress_credit.sv",
    "rtl/output_port.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "enargite_tb",
    "files": [
      "tb/models/AND2x2_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeregfile_64x64.sv",
      "rtl/sync_bit.sv",
      "rtl/reset_sync.sv",
      "rtl/sram_2p_64x64.sv",
      "rtl/ingress_ctrl.sv",
      "rtl/head_spine.sv",
      "rtl/promotion_unit.sv",
      "rtl/ring_core_regs.sv",
      "rtl/ring_node.sv",
      "rtl/enargite_switch.sv",
      "tb/enargite_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_port0",
    "plusargs": [
      "+test=workload",
      "+test=contention",
      "+test=congestion",
      "+test=pressure",
      "+test=config"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/output_port/func.sdc"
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
