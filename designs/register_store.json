{
  "top": "register_store",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/synchronizer.sv",
    "rtl/lib/register_copy.sv",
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
    "rtl/slice/store_slice.sv",
    "rtl/top/reset_control.sv",
    "rtl/top/apb_core_registers.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/bist_controller.sv",
    "rtl/top/task_eligibility.sv",
    "rtl/top/task_scheduler.sv",
    "rtl/top/fetch_sequencer.sv",
    "rtl/top/attribute_path.sv",
    "rtl/top/output_store.sv",
    "rtl/top/register_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "register_store_tb",
    "files": [
      "tb/models/macro_fault.sv",
      "tb/register_store_tb_pkg.sv",
      "tb/register_store_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=backpressure",
      "+test=tiles",
      "+test=drain",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=apb",
      "+test=bist",
      "+test=bist_fault",
      "+test=review",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/store.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "store_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/register_store/settings.tcl",
    "sdc": [
      "constraints/register_store/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ipc",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
