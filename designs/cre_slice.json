{
  "top": "cre_slice",
  "files": [
    "rtl/cre_pkg.sv",
    "rtl/cre_clock_gate.sv",
    "rtl/cre_sram_256x128.sv",
    "rtl/cre_sram_256x64.sv",
    "rtl/cre_sram_256x32.sv",
    "rtl/cre_rf_64x64.sv",
    "rtl/cre_slice_ingress.sv",
    "rtl/cre_slice_first_set.sv",
    "rtl/cre_slice_issue.sv",
    "rtl/cre_slice_flow.sv",
    "rtl/cre_slice_popcount.sv",
    "rtl/cre_slice_find.sv",
    "rtl/cre_slice_bitmap.sv",
    "rtl/cre_slice_counters.sv",
    "rtl/cre_slice_output.sv",
    "rtl/cre_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "rst_core",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "cre_tb",
    "instance": "dut.u_slice0",
    "files": [
      "rtl/cre_sync.sv",
      "rtl/cre_reset_sync.sv",
      "rtl/cre_round_robin.sv",
      "rtl/cre_flop_fifo.sv",
      "rtl/cre_rf_128x64.sv",
      "rtl/cre_time_base.sv",
      "rtl/cre_input_stage.sv",
      "rtl/cre_classifier.sv",
      "rtl/cre_dispatch.sv",
      "rtl/cre_config.sv",
      "rtl/cre_strip.sv",
      "rtl/cre_merge.sv",
      "rtl/cre_spill_queue.sv",
      "rtl/cre_credit_port.sv",
      "rtl/cre_top.sv",
      "tb/cre_receiver.sv",
      "tb/cre_scoreboard.sv",
      "tb/cre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=single_flow",
      "+test=latency",
      "+test=config",
      "+test=rtx_backpressure",
      "+test=wnd_backpressure",
      "+test=limits",
      "+test=ageing",
      "+test=core_reset +seed=3",
      "+test=ts_reset +seed=5",
      "+test=drain",
      "+test=cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cre_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cre_slice/config.mk",
    "sdc": [
      "constraints/cre_slice_boundary.sdc",
      "constraints/cre_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
