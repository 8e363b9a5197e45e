include = "signoff/ssb_lane.limits.toml"
design = "designs/ssb_lane.json"

# The top makes clk_mem from clk_core by a clock gate that passes one edge in
# two, so the lane's two clock ports keep a fixed phase.
related_clocks = [["clk_core", "clk_mem"]]

# The lane's run folder: the final layout is the ECO stage's (make lane-eco).
[vars]
lane_work = "build/flow/ssb_lane"

[files]
synth = "$lane_work/results/asap7/ssb_lane/base/1_2_yosys.v"
odb = "$lane_work/results/asap7/ssb_lane/eco/6_final.odb"
gds = "$lane_work/results/asap7/ssb_lane/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ssb_lane/func.sdc", "constraints/ssb_lane/test_controls.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ssb_lane/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

# The bench builds the top around the lane, whose halo and staging stores use this macro.
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# LINE FORMAT
[[allow]]
what = "constant_output"
names = ["line_data[0]", "line_data[1]", "line_data[2]", "line_data[3]", "line_data[4]", "line_data[5]", "line_data[6]", "line_data[7]", "line_data[32]", "line_data[33]", "line_data[34]", "line_data[35]", "line_data[36]", "line_data[37]", "line_data[38]", "line_data[39]", "line_data[64]", "line_data[65]", "line_data[66]", "line_data[67]", "line_data[68]", "line_data[69]", "line_data[70]", "line_data[71]", "line_data[96]", "line_data[97]", "line_data[98]", "line_data[99]", "line_data[100]", "line_data[101]", "line_data[102]", "line_data[103]", "line_data[128]", "line_data[129]", "line_data[130]", "line_data[131]", "line_data[132]", "line_data[133]", "line_data[134]", "line_data[135]", "line_data[160]", "line_data[161]", "line_data[162]", "line_data[163]", "line_data[164]", "line_data[165]", "line_data[166]", "line_data[167]", "line_data[192]", "line_data[193]", "line_data[194]", "line_data[195]", "line_data[196]", "line_data[197]", "line_data[198]", "line_data[199]", "line_data[224]", "line_data[225]", "line_data[226]", "line_data[227]", "line_data[228]", "line_data[229]", "line_data[230]", "line_data[231]"]
reason = "mantissas are at most 16 bits wide, so the fraction of every decoded FP32 value has at most 15 bits, left aligned, and its low eight bits are always zero (interface, Data format and stream order); the skid buffer stores 24 bits a value and ties bits 32i to 32i+7 of value i to 0"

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

# POWER
# Feed points from flow/ssb_lane/supply_sources.py, which writes this table.
[power]
sources.VDD = [
  ["M6", 4.472, 1.437], ["M6", 4.472, 6.837], ["M6", 4.472, 12.237], ["M6", 4.472, 17.637],
  ["M6", 4.472, 23.037], ["M6", 4.472, 28.437], ["M6", 4.472, 33.837], ["M6", 4.472, 39.237],
  ["M6", 4.472, 44.637], ["M6", 4.472, 50.037], ["M6", 4.472, 55.437], ["M6", 4.472, 60.837],
  ["M6", 4.472, 66.237], ["M6", 4.472, 71.637], ["M6", 4.472, 77.037], ["M6", 4.472, 82.437],
  ["M6", 4.472, 87.837], ["M6", 4.472, 93.237], ["M6", 4.472, 98.637], ["M6", 4.472, 104.037],
  ["M6", 4.472, 109.437], ["M6", 4.472, 114.837], ["M6", 4.472, 120.237], ["M6", 4.472, 125.637],
  ["M6", 15.272, 1.437], ["M6", 15.272, 6.837], ["M6", 15.272, 12.237], ["M6", 15.272, 17.637],
  ["M6", 15.272, 23.037], ["M6", 15.272, 28.437], ["M6", 15.272, 33.837], ["M6", 15.272, 39.237],
  ["M6", 15.272, 44.637], ["M6", 15.272, 50.037], ["M6", 15.272, 55.437], ["M6", 15.272, 60.837],
  ["M6", 15.272, 66.237], ["M6", 15.272, 71.637], ["M6", 15.272, 77.037], ["M6", 15.272, 82.437],
  ["M6", 15.272, 87.837], ["M6", 15.272, 93.237], ["M6", 15.272, 98.637], ["M6", 15.272, 104.037],
  ["M6", 15.272, 109.437], ["M6", 15.272, 114.837], ["M6", 15.272, 120.237], ["M6", 15.272, 125.637],
  ["M6", 26.072, 1.437], ["M6", 26.072, 6.837], ["M6", 26.072, 12.237], ["M6", 26.072, 17.637],
  ["M6", 26.072, 23.037], ["M6", 26.072, 28.437], ["M6", 26.072, 33.837], ["M6", 26.072, 39.237],
  ["M6", 26.072, 44.637], ["M6", 26.072, 50.037], ["M6", 26.072, 55.437], ["M6", 26.072, 60.837],
  ["M6", 26.072, 66.237], ["M6", 26.072, 71.637], ["M6", 26.072, 77.037], ["M6", 26.072, 82.437],
  ["M6", 26.072, 87.837], ["M6", 26.072, 93.237], ["M6", 26.072, 98.637], ["M6", 26.072, 104.037],
  ["M6", 26.072, 109.437], ["M6", 26.072, 114.837], ["M6", 26.072, 120.237], ["M6", 26.072, 125.637],
  ["M6", 36.872, 1.437], ["M6", 36.872, 6.837], ["M6", 36.872, 12.237], ["M6", 36.872, 17.637],
  ["M6", 36.872, 23.037], ["M6", 36.872, 28.437], ["M6", 36.872, 33.837], ["M6", 36.872, 39.237],
  ["M6", 36.872, 44.637], ["M6", 36.872, 50.037], ["M6", 36.872, 55.437], ["M6", 36.872, 60.837],
  ["M6", 36.872, 66.237], ["M6", 36.872, 71.637], ["M6", 36.872, 77.037], ["M6", 36.872, 82.437],
  ["M6", 36.872, 87.837], ["M6", 36.872, 93.237], ["M6", 36.872, 98.637], ["M6", 36.872, 104.037],
  ["M6", 36.872, 109.437], ["M6", 36.872, 114.837], ["M6", 36.872, 120.237], ["M6", 36.872, 125.637],
  ["M6", 47.672, 1.437], ["M6", 47.672, 6.837], ["M6", 47.672, 12.237], ["M6", 47.672, 17.637],
  ["M6", 47.672, 23.037], ["M6", 47.672, 28.437], ["M6", 47.672, 33.837], ["M6", 47.672, 39.237],
  ["M6", 47.672, 44.637], ["M6", 47.672, 50.037], ["M6", 47.672, 55.437], ["M6", 47.672, 60.837],
  ["M6", 47.672, 66.237], ["M6", 47.672, 71.637], ["M6", 47.672, 77.037], ["M6", 47.672, 82.437],
  ["M6", 47.672, 87.837], ["M6", 47.672, 93.237], ["M6", 47.672, 98.637], ["M6", 47.672, 104.037],
  ["M6", 47.672, 109.437], ["M6", 47.672, 114.837], ["M6", 47.672, 120.237], ["M6", 47.672, 125.637],
  ["M6", 58.472, 1.437], ["M6", 58.472, 6.837], ["M6", 58.472, 12.237], ["M6", 58.472, 17.637],
  ["M6", 58.472, 23.037], ["M6", 58.472, 28.437], ["M6", 58.472, 33.837], ["M6", 58.472, 39.237],
  ["M6", 58.472, 44.637], ["M6", 58.472, 50.037], ["M6", 58.472, 55.437], ["M6", 58.472, 60.837],
  ["M6", 58.472, 66.237], ["M6", 58.472, 71.637], ["M6", 58.472, 77.037], ["M6", 58.472, 82.437],
  ["M6", 58.472, 87.837], ["M6", 58.472, 93.237], ["M6", 58.472, 98.637], ["M6", 58.472, 104.037],
  ["M6", 58.472, 109.437], ["M6", 58.472, 114.837], ["M6", 58.472, 120.237], ["M6", 58.472, 125.637],
]
sources.VSS = [
  ["M6", 5.144, 1.053], ["M6", 5.144, 6.453], ["M6", 5.144, 11.853], ["M6", 5.144, 17.253],
  ["M6", 5.144, 22.653], ["M6", 5.144, 28.053], ["M6", 5.144, 33.453], ["M6", 5.144, 38.853],
  ["M6", 5.144, 44.253], ["M6", 5.144, 49.653], ["M6", 5.144, 55.053], ["M6", 5.144, 60.453],
  ["M6", 5.144, 65.853], ["M6", 5.144, 71.253], ["M6", 5.144, 76.653], ["M6", 5.144, 82.053],
  ["M6", 5.144, 87.453], ["M6", 5.144, 92.853], ["M6", 5.144, 98.253], ["M6", 5.144, 103.653],
  ["M6", 5.144, 109.053], ["M6", 5.144, 114.453], ["M6", 5.144, 119.853], ["M6", 5.144, 125.253],
  ["M6", 15.944, 1.053], ["M6", 15.944, 6.453], ["M6", 15.944, 11.853], ["M6", 15.944, 17.253],
  ["M6", 15.944, 22.653], ["M6", 15.944, 28.053], ["M6", 15.944, 33.453], ["M6", 15.944, 38.853],
  ["M6", 15.944, 44.253], ["M6", 15.944, 49.653], ["M6", 15.944, 55.053], ["M6", 15.944, 60.453],
  ["M6", 15.944, 65.853], ["M6", 15.944, 71.253], ["M6", 15.944, 76.653], ["M6", 15.944, 82.053],
  ["M6", 15.944, 87.453], ["M6", 15.944, 92.853], ["M6", 15.944, 98.253], ["M6", 15.944, 103.653],
  ["M6", 15.944, 109.053], ["M6", 15.944, 114.453], ["M6", 15.944, 119.853], ["M6", 15.944, 125.253],
  ["M6", 26.744, 1.053], ["M6", 26.744, 6.453], ["M6", 26.744, 11.853], ["M6", 26.744, 17.253],
  ["M6", 26.744, 22.653], ["M6", 26.744, 28.053], ["M6", 26.744, 33.453], ["M6", 26.744, 38.853],
  ["M6", 26.744, 44.253], ["M6", 26.744, 49.653], ["M6", 26.744, 55.053], ["M6", 26.744, 60.453],
  ["M6", 26.744, 65.853], ["M6", 26.744, 71.253], ["M6", 26.744, 76.653], ["M6", 26.744, 82.053],
  ["M6", 26.744, 87.453], ["M6", 26.744, 92.853], ["M6", 26.744, 98.253], ["M6", 26.744, 103.653],
  ["M6", 26.744, 109.053], ["M6", 26.744, 114.453], ["M6", 26.744, 119.853], ["M6", 26.744, 125.253],
  ["M6", 37.544, 1.053], ["M6", 37.544, 6.453], ["M6", 37.544, 11.853], ["M6", 37.544, 17.253],
  ["M6", 37.544, 22.653], ["M6", 37.544, 28.053], ["M6", 37.544, 33.453], ["M6", 37.544, 38.853],
  ["M6", 37.544, 44.253], ["M6", 37.544, 49.653], ["M6", 37.544, 55.053], ["M6", 37.544, 60.453],
  ["M6", 37.544, 65.853], ["M6", 37.544, 71.253], ["M6", 37.544, 76.653], ["M6", 37.544, 82.053],
  ["M6", 37.544, 87.453], ["M6", 37.544, 92.853], ["M6", 37.544, 98.253], ["M6", 37.544, 103.653],
  ["M6", 37.544, 109.053], ["M6", 37.544, 114.453], ["M6", 37.544, 119.853], ["M6", 37.544, 125.253],
  ["M6", 48.344, 1.053], ["M6", 48.344, 6.453], ["M6", 48.344, 11.853], ["M6", 48.344, 17.253],
  ["M6", 48.344, 22.653], ["M6", 48.344, 28.053], ["M6", 48.344, 33.453], ["M6", 48.344, 38.853],
  ["M6", 48.344, 44.253], ["M6", 48.344, 49.653], ["M6", 48.344, 55.053], ["M6", 48.344, 60.453],
  ["M6", 48.344, 65.853], ["M6", 48.344, 71.253], ["M6", 48.344, 76.653], ["M6", 48.344, 82.053],
  ["M6", 48.344, 87.453], ["M6", 48.344, 92.853], ["M6", 48.344, 98.253], ["M6", 48.344, 103.653],
  ["M6", 48.344, 109.053], ["M6", 48.344, 114.453], ["M6", 48.344, 119.853], ["M6", 48.344, 125.253],
  ["M6", 59.144, 1.053], ["M6", 59.144, 6.453], ["M6", 59.144, 11.853], ["M6", 59.144, 17.253],
  ["M6", 59.144, 22.653], ["M6", 59.144, 28.053], ["M6", 59.144, 33.453], ["M6", 59.144, 38.853],
  ["M6", 59.144, 44.253], ["M6", 59.144, 49.653], ["M6", 59.144, 55.053], ["M6", 59.144, 60.453],
  ["M6", 59.144, 65.853], ["M6", 59.144, 71.253], ["M6", 59.144, 76.653], ["M6", 59.144, 82.053],
  ["M6", 59.144, 87.453], ["M6", 59.144, 92.853], ["M6", 59.144, 98.253], ["M6", 59.144, 103.653],
  ["M6", 59.144, 109.053], ["M6", 59.144, 114.453], ["M6", 59.144, 119.853], ["M6", 59.144, 125.253],
]
