{
  "top": "gifu_fdg",
  "files": [
    "rtl/fdg_apb_bridge.v",
    "rtl/fdg_aperture.v",
    "rtl/fdg_bank.v",
    "rtl/fdg_clock_gate.v",
    "rtl/fdg_lane.v",
    "rtl/fdg_line_sequencer.v",
    "rtl/fdg_pipe_stage.v",
    "rtl/fdg_recip.v",
    "rtl/fdg_refill_buffer.v",
    "rtl/fdg_refill_scheduler.v",
    "rtl/fdg_regfile.v",
    "rtl/fdg_reset_sync.v",
    "rtl/fdg_slice.v",
    "rtl/fdg_slice_config.v",
    "rtl/fdg_strip_stage.v",
    "rtl/fdg_sync.v",
    "rtl/fdg_visit_control.v",
    "rtl/fdg_window_table.v",
    "rtl/gifu_fdg.v"
  ],
  "inc": [
    "rtl"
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
      "tb/gifu_fdg_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb_core_reset",
      "+test=full_stream",
      "+test=long_run",
      "+test=underrun",
      "+test=port_rate",
      "+test=registers",
      "+test=line_edges",
      "+test=record_clear"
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
