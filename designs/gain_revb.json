{
  "top": "gain",
  "files": [
    "build/revb/src/rtl/common/clock_gate.sv",
    "build/revb/src/rtl/common/sram_sp_128x64.sv",
    "build/revb/src/rtl/gain/*.sv"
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
      "build/revb/src/rtl/common/reset_synchronizer.sv",
      "build/revb/src/rtl/common/sram_1r1w_128x64.sv",
      "build/revb/src/rtl/common/synchronizer.sv",
      "build/revb/src/rtl/lane/*.sv",
      "build/revb/src/rtl/top/*.sv",
      "model/ellijay_model_pkg.sv",
      "tb/ellijay_stimulus_pkg.sv",
      "tb/ellijay_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_gain",
    "plusargs": [
      "+test=workload +revision=B",
      "+test=carrier +revision=B",
      "+test=backpressure +revision=B",
      "+test=overrun +revision=B",
      "+test=misalign +revision=B",
      "+test=core_reset,reg_reset +revision=B",
      "+test=min_resets +revision=B",
      "+test=regmap +revision=B",
      "+test=wrap +revision=B",
      "+test=backpressure +seed=2 +revision=B",
      "+test=floor +revision=B",
      "+test=modulation_tracking,clear_open_block +revision=B"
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
      "flow/sdc/gain.sdc"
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
