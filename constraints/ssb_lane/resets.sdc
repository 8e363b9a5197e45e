# RESETS
# rst_core_n comes from a clk_core register and rst_mem_n from a clk_mem
# register in the top's clock unit, both ordinary synchronous data. Each also
# gates its domain's valid and ready outputs after the last flop, a path from
# this north pin to output pins on both edges (rst_mem_n to fab_req_valid
# crosses the lane), so the top gets only 25% of the period.
set reset_share 0.25

set_input_delay {*}$core_clock -max [expr {$reset_share * $core_period}] [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0                                    [get_ports rst_core_n]
set_input_delay {*}$mem_clock  -max [expr {$reset_share * $mem_period}]  [get_ports rst_mem_n]
set_input_delay {*}$mem_clock  -min 0                                    [get_ports rst_mem_n]
