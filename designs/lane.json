{
  "top": "lane",
  "files": [
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_1r1w_128x64.sv",
    "rtl/common/sram_sp_128x64.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "reset",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "ellijay_tb",
    "files": [
      "rtl/common/kept_inverter.sv",
      "rtl/common/reset_synchronizer.sv",
      "rtl/common/synchronizer.sv",
      "rtl/gain/*.sv",
      "rtl/top/*.sv",
      "model/ellijay_model_pkg.sv",
      "tb/ellijay_stimulus_pkg.sv",
      "tb/ellijay_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=carrier",
      "+test=backpressure",
      "+test=overrun",
      "+test=misalign",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=min_resets",
      "+test=regmap",
      "+test=wrap",
      "+test=backpressure +seed=2",
      "+test=row_collision,first_sample_edge"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ellijay_model_pkg.sv",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/sdc/lane.sdc"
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
