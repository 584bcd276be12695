{
  "top": "svc_bank",
  "files": [
    "rtl/common/svc_pkg.sv",
    "rtl/common/svc_sync.sv",
    "rtl/common/svc_clock_gate.sv",
    "rtl/bank_64x64/svc_array.sv",
    "rtl/bank/svc_atomic.sv",
    "rtl/bank/svc_bank_input.sv",
    "rtl/bank/svc_bank_pipe.sv",
    "rtl/bank/svc_sweep.sv",
    "rtl/bank/svc_wake_queue.sv",
    "rtl/bank/svc_wt_queue.sv",
    "rtl/bank/svc_bank_ring.sv",
    "rtl/bank/svc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst",
      "active": "high",
      "sync": true
    }
  ],
  "bench": {
    "top": "svc_tb",
    "files": [
      "rtl/common/svc_reset_sync.sv",
      "rtl/top/svc_port_in.sv",
      "rtl/top/svc_request_bus.sv",
      "rtl/top/svc_lane.sv",
      "rtl/top/svc_output_queue.sv",
      "rtl/top/svc_grant_arbiter.sv",
      "rtl/top/svc_wake_credit.sv",
      "rtl/top/svc_east.sv",
      "rtl/top/svc_tap.sv",
      "rtl/top/svc_top_ring.sv",
      "rtl/top/svc_reset_tree.sv",
      "rtl/top/svc_top.sv",
      "model/svc_ref_pkg.sv",
      "tb/svc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload +period_ns=1.000",
      "+test=random +seed=1 +period_ns=1.000",
      "+test=random +seed=12 +period_ns=1.000",
      "+test=random_strict +seed=2 +period_ns=1.000",
      "+test=conflicts +seed=3 +period_ns=1.000",
      "+test=hazards +seed=4 +period_ns=1.000",
      "+test=fairness +seed=5 +period_ns=1.000",
      "+test=backpressure +seed=6 +period_ns=1.000",
      "+test=credits +seed=7 +period_ns=1.000",
      "+test=ring +seed=8 +period_ns=1.000",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9 +period_ns=1.000",
      "+test=acquire +seed=13 +period_ns=1.000"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/svc_ref_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/svc_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
