{
  "top": "mimo_tile",
  "files": [
    "rtl/mimo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/tile_control.sv",
    "rtl/tile_filter.sv",
    "rtl/tile_error.sv",
    "rtl/tile_gradient.sv",
    "rtl/mimo_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tile_tb",
    "files": [
      "tb/tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/satinwood_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mimo_tile.mk",
    "sdc": null
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
