{
  "top": "yeadon_ssb",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_mem_n", "active": "low", "sync": false},
    {"port": "rst_ckpt_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ssb_tb",
    "files": ["tb/ssb_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/plan.rst",
  "model": "model/ssb_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "ssb_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/yeadon_ssb/config.mk", "sdc": ["constraints/yeadon_ssb/func.sdc"]},
  "goal": {"figure": "bench_subvolume_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
