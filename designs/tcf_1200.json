{
  "top": "tcf",
  "files": [
    "build/grade/build/repair/src/rtl/tcf_pkg.sv",
    "build/grade/build/repair/src/rtl/tcf_clock_gate.sv",
    "build/grade/build/repair/src/rtl/tcf_sram.sv",
    "build/grade/build/repair/src/rtl/tcf_bank.sv",
    "build/grade/build/repair/src/rtl/tcf_forward.sv",
    "build/grade/build/repair/src/rtl/tcf_window.sv",
    "build/grade/build/repair/src/rtl/tcf_compare.sv",
    "build/grade/build/repair/src/rtl/tcf_classify.sv",
    "build/grade/build/repair/src/rtl/tcf_writeback.sv",
    "build/grade/build/repair/src/rtl/tcf_slice.sv",
    "build/grade/build/repair/src/rtl/tcf_sync.sv",
    "build/grade/build/repair/src/rtl/tcf_reset.sv",
    "build/grade/build/repair/src/rtl/tcf_input.sv",
    "build/grade/build/repair/src/rtl/tcf_sequencer.sv",
    "build/grade/build/repair/src/rtl/tcf_output.sv",
    "build/grade/build/repair/src/rtl/tcf_counters.sv",
    "build/grade/build/repair/src/rtl/tcf_apb.sv",
    "build/grade/build/repair/src/rtl/tcf_mbist.sv",
    "build/grade/build/repair/src/rtl/tcf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tcf_tb",
    "files": [
      "build/grade/build/repair/src/tb/tcf_model.sv",
      "build/grade/build/repair/src/tb/tcf_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload,peak",
      "+test=resend,resend_held,snapshot_full",
      "+test=backpressure",
      "+test=backpressure +seed=2",
      "+test=frames,snapshot_resend",
      "+test=counters,snapshot_latch,count_repeat,count_missed",
      "+test=reset_core,miss_full",
      "+test=reset_apb,snapshot_resets,miss_resets",
      "+test=reset_random,reset_both,reset_min,reset_cycles +verilator+rand+reset+2 +verilator+seed+1",
      "+test=apb,snapshot_readers,miss_write,miss_error,id",
      "+test=bist,bist_columns +watchdog_ns=800000",
      "+test=idle,update_wrap,miss_steady,miss_phase"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tcf_model.sv",
  "macros": [
    "fakeram_256x128",
    "tcf_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/tcf_1200.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
