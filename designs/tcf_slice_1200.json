{
  "top": "tcf_slice",
  "files": [
    "rtl/tcf_pkg.sv",
    "rtl/tcf_clock_gate.sv",
    "rtl/tcf_sram.sv",
    "rtl/tcf_bank.sv",
    "rtl/tcf_forward.sv",
    "rtl/tcf_window.sv",
    "rtl/tcf_compare.sv",
    "rtl/tcf_classify.sv",
    "rtl/tcf_writeback.sv",
    "rtl/tcf_slice.sv"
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
    "top": "tcf_tb",
    "files": [
      "build/grade/build/repair/src/rtl/tcf_sync.sv",
      "build/grade/build/repair/src/rtl/tcf_reset.sv",
      "build/grade/build/repair/src/rtl/tcf_input.sv",
      "build/grade/build/repair/src/rtl/tcf_sequencer.sv",
      "build/grade/build/repair/src/rtl/tcf_output.sv",
      "build/grade/build/repair/src/rtl/tcf_counters.sv",
      "build/grade/build/repair/src/rtl/tcf_apb.sv",
      "build/grade/build/repair/src/rtl/tcf_mbist.sv",
      "build/grade/build/repair/src/rtl/tcf.sv",
      "build/grade/build/repair/src/tb/tcf_model.sv",
      "build/grade/build/repair/src/tb/tcf_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_slice0",
    "seconds": 40,
    "plusargs": [
      "+test=workload,peak",
      "+test=resend,resend_held",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=frames",
      "+test=counters",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=bist,bist_columns +watchdog_ns=800000",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tcf_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tcf_slice_1200.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
