{
  "top": "hrw_rules",
  "files": [
    "rtl/hrw_pkg.sv",
    "rtl/hrw_clock_gate.sv",
    "rtl/hrw_rules.sv",
    "rtl/hrw_rules_bank.sv",
    "rtl/hrw_rules_fifo.sv",
    "rtl/hrw_rules_grant.sv",
    "rtl/hrw_rules_request.sv",
    "rtl/hrw_rules_return.sv",
    "rtl/hrw_rules_table.sv",
    "rtl/hrw_sram_256x64.sv",
    "rtl/hrw_sram_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "hrw_tb",
    "files": [
      "rtl/hrw_ahb_regs.sv",
      "rtl/hrw_cdc_word.sv",
      "rtl/hrw_counters.sv",
      "rtl/hrw_fifo.sv",
      "rtl/hrw_lane.sv",
      "rtl/hrw_lane_edit.sv",
      "rtl/hrw_lane_egress.sv",
      "rtl/hrw_lane_fetch.sv",
      "rtl/hrw_lane_ingress.sv",
      "rtl/hrw_lane_prefix.sv",
      "rtl/hrw_lane_xbar.sv",
      "rtl/hrw_reset_sync.sv",
      "rtl/hrw_sram_256x32.sv",
      "rtl/hrw_steer.sv",
      "rtl/hrw_sync2.sv",
      "rtl/hrw_top.sv",
      "rtl/hrw_top_access.sv",
      "rtl/hrw_top_egress.sv",
      "rtl/hrw_top_ingress.sv",
      "rtl/hrw_top_skid.sv",
      "rtl/hrw_top_table.sv",
      "model/hrw_model_pkg.sv",
      "tb/hrw_axis_check.sv",
      "tb/hrw_ahb_check.sv",
      "tb/hrw_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=actions",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=contention",
      "+test=tables",
      "+test=steering",
      "+test=resets",
      "+test=cdc_resets",
      "+test=malformed",
      "+test=workload",
      "+test=backlog",
      "+test=short_messages"
    ],
    "instance": "dut.u_rules"
  },
  "spec": "doc/specification.rst",
  "model": "model/hrw_model_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hrw_rules/config.mk",
    "sdc": [
      "constraints/hrw_rules.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
