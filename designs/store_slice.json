{
  "top": "store_slice",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/regfile_macro.sv",
    "rtl/lib/ram_macro.sv",
    "rtl/lib/bist_engine.sv",
    "rtl/slice/age_matrix.sv",
    "rtl/slice/oldest_pick.sv",
    "rtl/slice/bank_picker.sv",
    "rtl/slice/issue_queue.sv",
    "rtl/slice/collector_entry.sv",
    "rtl/slice/temp_bank.sv",
    "rtl/slice/attribute_bank.sv",
    "rtl/slice/dispatch_stage.sv",
    "rtl/slice/result_path.sv",
    "rtl/slice/store_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "store_slice_tb",
    "files": [
      "tb/models/macro_fault.sv",
      "tb/store_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=latency",
      "+test=conflicts",
      "+test=writethrough",
      "+test=backpressure",
      "+test=attributes",
      "+test=outputs",
      "+test=bist",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=ready +seed=3",
      "+test=ready +seed=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/store.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/store_slice/settings.tcl",
    "sdc": [
      "constraints/store_slice/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
