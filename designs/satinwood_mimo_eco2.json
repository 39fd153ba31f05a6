{
  "top": "satinwood_mimo",
  "files": [
    "build/eco2/src/rtl/mimo_pkg.sv",
    "build/eco2/src/rtl/clock_gate.sv",
    "build/eco2/src/rtl/sync_2ff.sv",
    "build/eco2/src/rtl/tile_control.sv",
    "build/eco2/src/rtl/tile_filter.sv",
    "build/eco2/src/rtl/tile_error.sv",
    "build/eco2/src/rtl/tile_gradient.sv",
    "build/eco2/src/rtl/mimo_tile.sv",
    "build/eco2/src/rtl/handshake_sender.sv",
    "build/eco2/src/rtl/handshake_receiver.sv",
    "build/eco2/src/rtl/reset_ctrl.sv",
    "build/eco2/src/rtl/ring_node.sv",
    "build/eco2/src/rtl/core_config.sv",
    "build/eco2/src/rtl/input_stage.sv",
    "build/eco2/src/rtl/output_stage.sv",
    "build/eco2/src/rtl/gradient_tree.sv",
    "build/eco2/src/rtl/correlation.sv",
    "build/eco2/src/rtl/tap_accumulators.sv",
    "build/eco2/src/rtl/tap_broadcast.sv",
    "build/eco2/src/rtl/satinwood_mimo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "satinwood_tb",
    "files": [
      "build/eco2/src/tb/satinwood_ref_pkg.sv",
      "build/eco2/src/tb/satinwood_tb.sv"
    ],
    "inc": [
      "build/eco2/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=datapath_flags",
      "+test=ring_regs_flags",
      "+test=ring_actions_flags",
      "+test=core_reset_flags",
      "+test=ring_reset_flags",
      "+test=reset_min",
      "+test=sweep_config",
      "+test=sweep_action",
      "+test=sweep_snapshot",
      "+test=config_resend"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco2/src/model/satinwood_model.py",
  "macros": [
    "mimo_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/satinwood_mimo.mk",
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
