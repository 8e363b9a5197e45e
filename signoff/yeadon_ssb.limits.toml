kind = "block"
kit = "asap7"
cells = 40000                  # twice the 20,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
# Each lane counts at its own run's power, its register files included.
macro_mw.fakeram_256x128 = 8.0

# FUNCTIONAL CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = "clk_mem"
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.0565]

[[timing.clock]]
name = "clk_ckpt"
modes = ["func"]
period_ns = 3.764
uncertainty_ns = [0.008, 0.113]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# FABRIC PORTS (clk_mem)
[[timing.port]]
name = "fab*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# STENCIL PORT (clk_core)
[[timing.port]]
name = "sten_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# CHECKPOINT PORT (clk_ckpt)
[[timing.port]]
name = "ckpt_*"
modes = ["func"]
input_ns = [0.0, 1.5]
output_ns = [0.0, 1.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# APB (pclk)
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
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

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_subvolume_cycles"
max = 544

[[goal]]
figure = "bench_halo_latency_cycles"
max = 20

# OUTLINE, frozen at RTL freeze: 585.36 x 292.68 um
[[goal]]
figure = "die_area_um2"
max = 171323.2
