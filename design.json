{
  "top": "dawsonite_eva",
  "files": [
    "rtl/eva_sync.v",
    "rtl/eva_clock_mux.v",
    "rtl/eva_clock_gate.v",
    "rtl/eva_sram_64x64.v",
    "rtl/eva_sram_128x64.v",
    "rtl/eva_timebase.v",
    "rtl/eva_ingress.v",
    "rtl/eva_queue.v",
    "rtl/eva_merge_node.v",
    "rtl/eva_merge_tree.v",
    "rtl/eva_matcher.v",
    "rtl/eva_trigger.v",
    "rtl/eva_regs.v",
    "rtl/dawsonite_eva.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "uclk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "evclk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "rclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "uclk_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "evclk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dawsonite_eva_tb",
    "files": [
      "model/eva_model_pkg.sv",
      "tb/dawsonite_eva_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=idle_horizon",
      "+test=wrap",
      "+test=saturate",
      "+test=triggers",
      "+test=readout",
      "+test=reset_alone",
      "+test=reset_together",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/eva_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merged_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
