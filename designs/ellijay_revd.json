{
  "top": "ellijay",
  "files": [
    "build/revd/src/rtl/common/*.sv",
    "build/revd/src/rtl/gain/*.sv",
    "build/revd/src/rtl/lane/*.sv",
    "build/revd/src/rtl/top/*.sv"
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
      "+test=full_lead,modulation_tracking,jump_after_stall,jump_after_discard,jump_engine_wait,row_collision,reset_access,first_sample_edge,clear_open_block +revision=D"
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
