{
  "top": "svc_bank",
  "files": [
    "build/eco/src/rtl/common/svc_pkg.sv",
    "build/eco/src/rtl/common/svc_sync.sv",
    "build/eco/src/rtl/common/svc_clock_gate.sv",
    "build/eco/src/rtl/bank/svc_array.sv",
    "build/eco/src/rtl/bank/svc_atomic.sv",
    "build/eco/src/rtl/bank/svc_bank_input.sv",
    "build/eco/src/rtl/bank/svc_bank_pipe.sv",
    "build/eco/src/rtl/bank/svc_sweep.sv",
    "build/eco/src/rtl/bank/svc_wake_queue.sv",
    "build/eco/src/rtl/bank/svc_wt_queue.sv",
    "build/eco/src/rtl/bank/svc_bank_ring.sv",
    "build/eco/src/rtl/bank/svc_bank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/eco/src/rtl/common/svc_reset_sync.sv",
      "build/eco/src/rtl/top/svc_port_in.sv",
      "build/eco/src/rtl/top/svc_request_bus.sv",
      "build/eco/src/rtl/top/svc_lane.sv",
      "build/eco/src/rtl/top/svc_output_queue.sv",
      "build/eco/src/rtl/top/svc_grant_arbiter.sv",
      "build/eco/src/rtl/top/svc_wake_credit.sv",
      "build/eco/src/rtl/top/svc_east.sv",
      "build/eco/src/rtl/top/svc_tap.sv",
      "build/eco/src/rtl/top/svc_top_ring.sv",
      "build/eco/src/rtl/top/svc_reset_tree.sv",
      "build/eco/src/rtl/top/svc_top.sv",
      "build/eco/src/model/svc_ref_pkg.sv",
      "build/eco/src/tb/svc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.g_bank[0].u_bank",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=12",
      "+test=random_strict +seed=2",
      "+test=conflicts +seed=3",
      "+test=hazards +seed=4",
      "+test=fairness +seed=5",
      "+test=backpressure +seed=6",
      "+test=credits +seed=7",
      "+test=ring +seed=8",
      "+test=resets +seed=9 +verilator+rand+reset+2 +verilator+seed+9",
      "+test=acquire +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/svc_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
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
