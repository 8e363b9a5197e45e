# SCAN PORTS
# In func the scan enable and chain ends are timed like the other registered
# ports at 40% of their clock, so the flow repairs setup and hold on the shift
# paths too. Chains 0 to 5 run on clk_core and 6 to 11 on clk_mem.
set scan_budget [expr {0.40 * $core_period}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set mem_chains  [get_ports {scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set mem_chain_ends  [get_ports {scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]

set_input_delay  {*}$core_clock -max $scan_budget [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0            [get_ports scan_en]

set_input_delay  {*}$core_clock -max $scan_budget $core_chains
set_input_delay  {*}$core_clock -min 0            $core_chains
set_output_delay {*}$core_clock -max $scan_budget $core_chain_ends
set_output_delay {*}$core_clock -min 0            $core_chain_ends

set_input_delay  {*}$mem_clock  -max [expr {0.40 * $mem_period}] $mem_chains
set_input_delay  {*}$mem_clock  -min 0                           $mem_chains
set_output_delay {*}$mem_clock  -max [expr {0.40 * $mem_period}] $mem_chain_ends
set_output_delay {*}$mem_clock  -min 0                           $mem_chain_ends
