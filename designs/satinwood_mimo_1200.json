{
  "top": "satinwood_mimo",
  "files": [
    "rtl/mimo_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_control.sv",
    "rtl/tile_filter.sv",
    "rtl/tile_error.sv",
    "rtl/tile_gradient.sv",
    "rtl/mimo_tile.sv",
    "rtl/handshake_sender.sv",
    "rtl/handshake_receiver.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ring_node.sv",
    "rtl/core_config.sv",
    "rtl/input_stage.sv",
    "rtl/output_stage.sv",
    "rtl/gradient_tree.sv",
    "rtl/correlation.sv",
    "rtl/tap_accumulators.sv",
    "rtl/tap_broadcast.sv",
    "rtl/satinwood_mimo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "tb/satinwood_ref_pkg.sv",
      "tb/satinwood_tb.sv"
    ],
    "inc": [
      "tb"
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
  "model": "model/satinwood_model.py",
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
