{
  "top": "yeadon_ssb",
  "files": [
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
    "rtl/ssb_lane.sv",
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
    "rtl/ssb_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "rst_mem_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ckpt_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ssb_tb",
    "files": [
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
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/window.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "ssb_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yeadon_ssb/config.mk",
    "sdc": [
      "constraints/yeadon_ssb/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_subvolume_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
