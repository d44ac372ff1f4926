{
  "top": "tile_decoder",
  "files": [
    "build/l8_source/rtl/*.sv"
  ],
  "inc": [],
  "defines": {
    "TD_LANES": 8
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "tile_decoder_tb",
    "files": [
      "build/l8_source/tb/tile_decoder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=extremes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=registers",
      "+test=ctrl_reset",
      "+test=dense",
      "+test=port_mend"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/tile_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
