{
  "top": "ellijay",
  "files": [
    "build/revc/src/rtl/common/*.sv",
    "build/revc/src/rtl/gain/*.sv",
    "build/revc/src/rtl/lane/*.sv",
    "build/revc/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ellijay_tb",
    "files": [
      "model/ellijay_model_pkg.sv",
      "tb/ellijay_stimulus_pkg.sv",
      "tb/ellijay_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +revision=C",
      "+test=carrier +revision=C",
      "+test=backpressure +revision=C",
      "+test=overrun +revision=C",
      "+test=misalign +revision=C",
      "+test=core_reset +revision=C",
      "+test=reg_reset +revision=C",
      "+test=min_resets +revision=C",
      "+test=regmap +revision=C",
      "+test=wrap +revision=C",
      "+test=backpressure,clear_race +seed=2 +revision=C",
      "+test=floor +revision=C"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ellijay_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "gain",
    "lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "flow/sdc/ellijay.sdc"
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
