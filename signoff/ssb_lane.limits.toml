kind = "block"
kit = "asap7"
cells = 44000                  # twice the 22,000-cell estimate

[limits]
ir_drop_pct = 1.0              # the lane's share of the 3% per rail

[routing]
top_layer = "M5"

[power]
macro_mw.fakeregfile_128x64 = 3.0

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

# SCAN SHIFT
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# OUTLINE, frozen at RTL freeze: 64.80 x 129.60 um
[[goal]]
figure = "die_area_um2"
max = 8398.1
