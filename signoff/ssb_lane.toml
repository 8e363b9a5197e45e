include = "signoff/ssb_lane.limits.toml"
design = "designs/ssb_lane.json"

[files]
synth = "build/flow/ssb_lane/results/1_synth.v"
odb = "build/flow/ssb_lane/results/6_final.odb"
gds = "build/flow/ssb_lane/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssb_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"
