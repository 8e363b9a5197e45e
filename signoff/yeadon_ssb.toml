include = "signoff/yeadon_ssb.limits.toml"
design = "designs/yeadon_ssb.json"

[files]
synth = "build/flow/yeadon_ssb/results/1_synth.v"
odb = "build/flow/yeadon_ssb/results/6_final.odb"
gds = "build/flow/yeadon_ssb/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yeadon_ssb/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yeadon_ssb/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "ssb_lane"
lef = "build/flow/ssb_lane/views/ssb_lane.lef"
gds = "build/flow/ssb_lane/results/6_final.gds"
lib = { slow = "build/flow/ssb_lane/views/ssb_lane_slow.lib", fast = "build/flow/ssb_lane/views/ssb_lane_fast.lib", typical = "build/flow/ssb_lane/views/ssb_lane_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n", "rst_ckpt_n", "presetn"]
modes = ["func"]
reason = "each reset port reaches only its domain's reset synchronizer"
