include = "signoff/yeadon_ssb.limits.toml"
design = "designs/yeadon_ssb.json"
# The top is read flat with its eight lanes, so every tool gets three times its time-out.
patience = 3

# The top's run folder and the lane views it was built with. The final layout
# is the ECO stage's (make top-eco). The default views are the placed lane's
# abstract, which CI's early run reads. A routed top is judged with
# -D lane_views=build/flow/ssb_lane/views_final (make lane-views), whose GDS
# goes into the top's.
[vars]
top_work = "build/flow/yeadon_ssb"
lane_views = "build/flow/ssb_lane/views"

[files]
synth = "$top_work/results/asap7/yeadon_ssb/base/1_2_yosys.v"
odb = "$top_work/results/asap7/yeadon_ssb/eco/6_final.odb"
gds = "$top_work/results/asap7/yeadon_ssb/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/yeadon_ssb/func.sdc", "constraints/yeadon_ssb/test_controls.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/yeadon_ssb/shift.sdc"]

# POWER
# The block is fed from the chip's staggered bump array at a 54 um pitch, each
# bump landing on the nearest M7 strap of its net. The lines below are written
# by flow/yeadon_ssb/power_sources.py from the floorplan database.
[power]
sources.VDD = [["M7", 27.552, 27.000], ["M7", 81.552, 27.000], ["M7", 135.552, 27.000], ["M7", 189.552, 27.000], ["M7", 243.552, 27.000], ["M7", 297.552, 27.000], ["M7", 351.552, 27.000], ["M7", 405.552, 27.000], ["M7", 459.552, 27.000], ["M7", 513.552, 27.000], ["M7", 27.552, 81.000], ["M7", 81.552, 81.000], ["M7", 135.552, 81.000], ["M7", 189.552, 81.000], ["M7", 243.552, 81.000], ["M7", 297.552, 81.000], ["M7", 351.552, 81.000], ["M7", 405.552, 81.000], ["M7", 459.552, 81.000], ["M7", 513.552, 81.000], ["M7", 27.552, 135.000], ["M7", 81.552, 135.000], ["M7", 135.552, 135.000], ["M7", 189.552, 135.000], ["M7", 243.552, 135.000], ["M7", 297.552, 135.000], ["M7", 351.552, 135.000], ["M7", 405.552, 135.000], ["M7", 459.552, 135.000], ["M7", 513.552, 135.000], ["M7", 27.552, 189.000], ["M7", 81.552, 189.000], ["M7", 135.552, 189.000], ["M7", 189.552, 189.000], ["M7", 243.552, 189.000], ["M7", 297.552, 189.000], ["M7", 351.552, 189.000], ["M7", 405.552, 189.000], ["M7", 459.552, 189.000], ["M7", 513.552, 189.000], ["M7", 27.552, 243.000], ["M7", 81.552, 243.000], ["M7", 135.552, 243.000], ["M7", 189.552, 243.000], ["M7", 243.552, 243.000], ["M7", 297.552, 243.000], ["M7", 351.552, 243.000], ["M7", 405.552, 243.000], ["M7", 459.552, 243.000], ["M7", 513.552, 243.000]]
sources.VSS = [["M7", 59.280, 54.000], ["M7", 113.280, 54.000], ["M7", 167.280, 54.000], ["M7", 221.280, 54.000], ["M7", 275.280, 54.000], ["M7", 329.280, 54.000], ["M7", 383.280, 54.000], ["M7", 437.280, 54.000], ["M7", 491.280, 54.000], ["M7", 545.280, 54.000], ["M7", 59.280, 108.000], ["M7", 113.280, 108.000], ["M7", 167.280, 108.000], ["M7", 221.280, 108.000], ["M7", 275.280, 108.000], ["M7", 329.280, 108.000], ["M7", 383.280, 108.000], ["M7", 437.280, 108.000], ["M7", 491.280, 108.000], ["M7", 545.280, 108.000], ["M7", 59.280, 162.000], ["M7", 113.280, 162.000], ["M7", 167.280, 162.000], ["M7", 221.280, 162.000], ["M7", 275.280, 162.000], ["M7", 329.280, 162.000], ["M7", 383.280, 162.000], ["M7", 437.280, 162.000], ["M7", 491.280, 162.000], ["M7", 545.280, 162.000], ["M7", 59.280, 216.000], ["M7", 113.280, 216.000], ["M7", 167.280, 216.000], ["M7", 221.280, 216.000], ["M7", 275.280, 216.000], ["M7", 329.280, 216.000], ["M7", 383.280, 216.000], ["M7", 437.280, 216.000], ["M7", 491.280, 216.000], ["M7", 545.280, 216.000]]

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/sim/fakeregfile_128x64.sv"]

[[macro]]
name = "ssb_lane"
lef = "$lane_views/ssb_lane.lef"
gds = "$lane_views/ssb_lane.gds"
lib = { slow = "$lane_views/ssb_lane_slow.lib", fast = "$lane_views/ssb_lane_fast.lib", typical = "$lane_views/ssb_lane_typical.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the layout flow"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are 32-bit words, so the byte offset bits are ignored, and an access starts on psel alone because pready rises only after the handshake with the core, which is always in the access phase (interface, APB port)"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.acknowledge_q", "u_apb_bridge.request_q", "u_regs.irq"]
reason = "the APB bridge's four-phase request and acknowledge, and the level interrupt, each into a two-flop synchronizer of the other clock (interface, APB port)"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write_q", "u_apb_bridge.held_wdata_q", "u_apb_bridge.held_addr_q"]
to = ["u_apb_bridge.cmd_write", "u_apb_bridge.cmd_wdata", "u_apb_bridge.cmd_addr"]
reason = "held on pclk from the request until the acknowledge returns, and taken on clk_core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_rdata", "u_regs.rsp_error"]
to = ["u_apb_bridge.prdata", "u_apb_bridge.pslverr"]
reason = "set on clk_core before the acknowledge rises and unchanged until the next request, and taken on pclk only on the synchronized acknowledge (finish)"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n", "rst_ckpt_n", "presetn"]
modes = ["func"]
reason = "each reset port reaches only its domain's reset synchronizer"

# PORTS THE LOCKED FUNCTIONAL ENTRIES DO NOT NAME
# Scan ports are idle in func mode; they keep a budget of a third of their
# chain's clock, as in the functional SDC.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Resets are asynchronous and bounded by set_max_delay; test_mode is static.
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "presetn"
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "test_mode"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "clk_core"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "pclk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
