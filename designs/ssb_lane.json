{
  "top": "ssb_lane",
  "files": [
    "rtl/ssb_clock_gate.sv",
    "rtl/ssb_request_issue.sv",
    "rtl/ssb_tracker.sv",
    "rtl/ssb_ecc_check.sv",
    "rtl/ssb_status.sv",
    "rtl/ssb_row_state.sv",
    "rtl/ssb_queue_ram.sv",
    "rtl/ssb_read_side.sv",
    "rtl/ssb_width_table.sv",
    "rtl/ssb_aligner.sv",
    "rtl/ssb_normalizer.sv",
    "rtl/ssb_line_skid.sv",
    "rtl/ssb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_mem",
      "period_ns": 1.882,
      "target_ns": 1.882
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_mem_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ssb_tb",
    "files": [
      "tb/ssb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_lane_0"
  },
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ssb_lane/config.mk",
    "sdc": [
      "constraints/ssb_lane/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
