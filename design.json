{
  "top": "iqm",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqm_tb",
    "files": [
      "tb/iqm_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=order,stamp_wrap,stamp_mark,late_stamp",
      "+test=credits,retrain,reenable_cut",
      "+test=cut_bound",
      "+test=reqcredit,cascade,stream,grant_backlog,request_timing,link_queue,stale_edge",
      "+test=errors,prefix",
      "+test=errors +seed=14",
      "+test=header_error",
      "+test=core_reset,reg_reset,both_reset,disable_window",
      "+test=registers,linked_free,bank_fill"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/iqm_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}