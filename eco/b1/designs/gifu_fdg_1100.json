{
  "top": "gifu_fdg",
  "files": [
    "build/b1/src/rtl/fdg_apb_bridge.v",
    "build/b1/src/rtl/fdg_aperture.v",
    "build/b1/src/rtl/fdg_bank.v",
    "build/b1/src/rtl/fdg_clock_gate.v",
    "build/b1/src/rtl/fdg_lane.v",
    "build/b1/src/rtl/fdg_line_sequencer.v",
    "build/b1/src/rtl/fdg_pipe_stage.v",
    "build/b1/src/rtl/fdg_recip.v",
    "build/b1/src/rtl/fdg_refill_buffer.v",
    "build/b1/src/rtl/fdg_refill_scheduler.v",
    "build/b1/src/rtl/fdg_regfile.v",
    "build/b1/src/rtl/fdg_reset_sync.v",
    "build/b1/src/rtl/fdg_slice.v",
    "build/b1/src/rtl/fdg_slice_config.v",
    "build/b1/src/rtl/fdg_strip_stage.v",
    "build/b1/src/rtl/fdg_sync.v",
    "build/b1/src/rtl/fdg_visit_control.v",
    "build/b1/src/rtl/fdg_window_table.v",
    "build/b1/src/rtl/gifu_fdg.v"
  ],
  "inc": [
    "build/b1/src/rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gifu_fdg_tb",
    "files": [
      "build/b1/src/tb/gifu_fdg_tb.sv"
    ],
    "inc": [
      "build/b1/src/rtl",
      "build/b1/src/tb"
    ],
    "data": [
      "build/b1/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +case_file=build/b1/src/tests/cases/workload.hex",
      "+test=reset_core +case_file=build/b1/src/tests/cases/reset_core.hex",
      "+test=reset_apb +case_file=build/b1/src/tests/cases/reset_apb.hex",
      "+test=reset_both +case_file=build/b1/src/tests/cases/reset_both.hex",
      "+test=apb_core_reset +case_file=build/b1/src/tests/cases/apb_core_reset.hex",
      "+test=full_stream +case_file=build/b1/src/tests/cases/full_stream.hex",
      "+test=long_run +case_file=build/b1/src/tests/cases/long_run.hex",
      "+test=underrun +case_file=build/b1/src/tests/cases/underrun.hex",
      "+test=port_rate +case_file=build/b1/src/tests/cases/port_rate.hex",
      "+test=registers +case_file=build/b1/src/tests/cases/registers.hex",
      "+test=line_edges +case_file=build/b1/src/tests/cases/line_edges.hex",
      "+test=record_clear +case_file=build/b1/src/tests/cases/record_clear.hex"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fdg_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/gifu_fdg_1100/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
