{
  "top": "gain",
  "files": [
    "build/revd/src/rtl/common/clock_gate.sv",
    "build/revd/src/rtl/common/sram_sp_128x64.sv",
    "build/revd/src/rtl/gain/*.sv"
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
      "build/revd/src/rtl/common/reset_synchronizer.sv",
      "build/revd/src/rtl/common/sram_1r1w_128x64.sv",
      "build/revd/src/rtl/common/synchronizer.sv",
      "build/revd/src/rtl/lane/*.sv",
      "build/revd/src/rtl/top/*.sv",
      "model/ellijay_model_pkg.sv",
      "tb/ellijay_stimulus_pkg.sv",
      "tb/ellijay_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_gain",
    "plusargs": [
      "+test=workload +revision=D",
      "+test=carrier +revision=D",
      "+test=backpressure +revision=D",
      "+test=overrun +revision=D",
      "+test=misalign +revision=D",
      "+test=core_reset,reg_reset +revision=D",
      "+test=min_resets +revision=D",
      "+test=regmap +revision=D",
      "+test=wrap +revision=D",
      "+test=backpressure,clear_race +seed=2 +revision=D",
      "+test=floor +revision=D",
      "+test=modulation_tracking,clear_open_block +revision=D"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ellijay_model_pkg.sv",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/sdc/gain_revd.sdc"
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
