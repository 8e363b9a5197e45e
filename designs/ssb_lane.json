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
      "rtl/ssb_reset_sync.sv",
      "rtl/ssb_sync.sv",
      "rtl/ssb_clock_unit.sv",
      "rtl/ssb_apb_bridge.sv",
      "rtl/ssb_regs.sv",
      "rtl/ssb_scheduler.sv",
      "rtl/ssb_window.sv",
      "rtl/ssb_plane_ram.sv",
      "rtl/ssb_halo_store.sv",
      "rtl/ssb_ckpt_stage.sv",
      "rtl/yeadon_ssb.sv",
      "tb/ssb_tb_pkg.sv",
      "tb/ssb_tb_clock_tracker.sv",
      "tb/ssb_tb_fabric.sv",
      "tb/ssb_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=1",
      "+test=replay +seed=1",
      "+test=checkpoint +seed=1",
      "+test=ecc +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_mem +seed=1",
      "+test=reset_ckpt +seed=1",
      "+test=reset_apb +seed=1",
      "+test=protocol +seed=1",
      "+test=counterexamples +seed=1"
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
