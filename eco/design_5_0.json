{
  "top": "bcc",
  "files": [
    "build/wm/source/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.882353,
      "target_ns": 1.882353
    },
    {
      "port": "adc_clk",
      "period_ns": 2.034505,
      "target_ns": 2.034505
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bcc_tb",
    "files": [
      "build/wm/source/model/*.sv",
      "build/wm/source/macros/*.sv",
      "build/wm/source/tb/macros/*.sv",
      "build/wm/source/tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_adc",
      "+test=collisions",
      "+test=boundaries",
      "+test=waiting",
      "+test=search",
      "+test=leakage",
      "+test=schedule",
      "+test=tables",
      "+test=saturation"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/wm/source/model/bcc_model.sv",
  "macros": [
    "fakeram7_256x256",
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/bcc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_layer_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
