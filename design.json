{
  "top": "norfork_rpt",
  "files": [
    "rtl/norfork_pkg.sv",
    "rtl/norfork_backproj.sv",
    "rtl/norfork_bank_writer.sv",
    "rtl/norfork_basis.sv",
    "rtl/norfork_bus_pipe.sv",
    "rtl/norfork_clock_gate.sv",
    "rtl/norfork_config.sv",
    "rtl/norfork_emitter.sv",
    "rtl/norfork_fit_lane.sv",
    "rtl/norfork_fp_add.sv",
    "rtl/norfork_fp_from_int.sv",
    "rtl/norfork_fp_ge.sv",
    "rtl/norfork_fp_mul.sv",
    "rtl/norfork_fp_recip.sv",
    "rtl/norfork_fp_to_int.sv",
    "rtl/norfork_frame_ctrl.sv",
    "rtl/norfork_gate.sv",
    "rtl/norfork_group_gate.sv",
    "rtl/norfork_intake.sv",
    "rtl/norfork_moment_acc.sv",
    "rtl/norfork_moment_mult.sv",
    "rtl/norfork_moment_store.sv",
    "rtl/norfork_recip.sv",
    "rtl/norfork_reset_sync.sv",
    "rtl/norfork_ring_node.sv",
    "rtl/norfork_rpt.sv",
    "rtl/norfork_solver.sv",
    "rtl/norfork_solver_assembly.sv",
    "rtl/norfork_solver_program.sv",
    "rtl/norfork_sram_128x64.sv",
    "rtl/norfork_sram_256x64.sv",
    "rtl/norfork_sync.sv",
    "rtl/norfork_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.75757,
      "target_ns": 0.75757
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "norfork_tb",
    "files": [
      "tb/norfork_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases",
      "tests/negative_pivot"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stride",
      "+test=sparse",
      "+test=backpressure",
      "+test=clk_reset",
      "+test=ring_reset",
      "+test=ring",
      "+test=bus",
      "+test=intake",
      "+test=ego",
      "+test=stride +cases=tests/negative_pivot"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/norfork_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/norfork_rpt_func.sdc"
    ]
  },
  "goal": {
    "figure": "profile_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
