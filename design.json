{
  "top": "banchory_mc",
  "files": [
    "rtl/mc_pkg.sv",
    "rtl/mc_clock_gate.sv",
    "rtl/mc_sync_bit.sv",
    "rtl/mc_reset_sync.sv",
    "rtl/mc_sram_64x256.sv",
    "rtl/mc_command_intake.sv",
    "rtl/mc_register_bridge.sv",
    "rtl/mc_registers.sv",
    "rtl/mc_scheduler.sv",
    "rtl/mc_affine_motion.sv",
    "rtl/mc_reference_window.sv",
    "rtl/mc_filter_lane.sv",
    "rtl/mc_interpolator.sv",
    "rtl/mc_gradient_bio.sv",
    "rtl/mc_output_fifo.sv",
    "rtl/mc_blend.sv",
    "rtl/banchory_mc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "mc_clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "mc_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "banchory_mc_tb",
    "files": [
      "model/mc_reference_model.sv",
      "tb/mc_reference_cache.sv",
      "tb/banchory_mc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/translational_bio_bgc_commands.hex",
      "tests/cases/translational_bio_bgc_requests.hex",
      "tests/cases/translational_bio_bgc_beats.hex",
      "tests/cases/translational_bio_bgc_summaries.hex",
      "tests/cases/translational_bio_bgc_picture.hex",
      "tests/cases/affine_extreme_commands.hex",
      "tests/cases/affine_extreme_requests.hex",
      "tests/cases/affine_extreme_beats.hex",
      "tests/cases/affine_extreme_summaries.hex",
      "tests/cases/affine_extreme_picture.hex",
      "tests/cases/uni_edges_commands.hex",
      "tests/cases/uni_edges_requests.hex",
      "tests/cases/uni_edges_beats.hex",
      "tests/cases/uni_edges_summaries.hex",
      "tests/cases/uni_edges_picture.hex",
      "tests/cases/avs3_commands.hex",
      "tests/cases/avs3_requests.hex",
      "tests/cases/avs3_beats.hex",
      "tests/cases/avs3_summaries.hex",
      "tests/cases/avs3_picture.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=large",
      "+test=affine",
      "+test=edges",
      "+test=stalls +seed=3",
      "+test=errors",
      "+test=registers",
      "+test=reset_mc",
      "+test=reset_apb",
      "+test=cases"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mc_reference_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/banchory_mc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_bipred16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
