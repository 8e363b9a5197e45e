include = "signoff/ssb_lane.limits.toml"
design = "designs/ssb_lane.json"

[files]
synth = "build/flow/ssb_lane/results/asap7/ssb_lane/base/1_2_yosys.v"
odb = "build/flow/ssb_lane/results/asap7/ssb_lane/base/6_final.odb"
gds = "build/flow/ssb_lane/results/asap7/ssb_lane/base/6_final.gds"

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

# PARTITION PORTS
# Registered on both sides of the boundary, so each side gets a share of the
# period; the top is held to the rest.
[[timing.port]]
name = "sreq_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "width_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "line_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "stat_*"
modes = ["func"]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "rst_*"
modes = ["func"]
input_pct = [0, 25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# FABRIC PORT, as at the top
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# SCAN SHIFT PORTS
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
