{
  "top": "ellijay",
  "files": [
    "rtl/common/*.sv",
    "rtl/gain/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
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
      "+test=full_lead,modulation_tracking,jump_after_stall,jump_after_discard,jump_engine_wait,row_collision,reset_access,first_sample_edge,clear_open_block"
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
