# CLOCKS
# Both clocks come from gates of the same cell at the top. clk_mem is clk_core
# divided by 2, with its rising edges on clk_core's at time 0, so every path
# between them is timed at one core cycle.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mem  -period $mem_period  [get_ports clk_mem]

set_clock_uncertainty -setup $core_setup_unc [get_clocks clk_core]
set_clock_uncertainty -setup $mem_setup_unc  [get_clocks clk_mem]
set_clock_uncertainty -hold  8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The queue macro has a typical view only, so it gets twice the derate at
# both corners. Its setup and hold requirements both grow by 10%, which
# makes the 50 ps hold of every input 55 ps.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
