# STATUS PORT (clk_mem)
# The top reads the counters into its clk_core registers, so a value launched
# on a clk_mem edge has one core cycle to get there. The lane keeps 60% of
# that cycle to bring the counters from the ECC in the south third to the
# north edge, and the rest of the clk_mem period is the top's.
set status_budget [expr {$mem_period - 0.60 * $core_period}]

set_output_delay {*}$mem_clock -max $status_budget [get_ports stat_*]
set_output_delay {*}$mem_clock -min 0              [get_ports stat_*]
