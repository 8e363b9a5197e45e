# MODE shift
set core_period     10000
set mem_period      10000
set core_setup_unc  300
set mem_setup_unc   300
source constraints/ssb_lane/clocks.sdc

# Scan shift: every SDFH takes SI and every clock gate is forced on.
set_case_analysis 1 [get_ports scan_en]

source constraints/ssb_lane/electrical.sdc

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set mem_clock  [at_mean_arrival clk_mem]

# PORTS BY CLOCK
# The tester shifts at 100 MHz and allows 2 ns on each side of every port.
set mem_ports [get_ports {fab_req_* fab_rsp_* fab_phase fab_rst_n stat_* rst_mem_n scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set core_ports [get_ports {sreq_* width_* line_* rst_core_n scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

set_input_delay  {*}$mem_clock  -max 2000 [get_ports $mem_ports -filter "direction == input"]
set_input_delay  {*}$mem_clock  -min 0    [get_ports $mem_ports -filter "direction == input"]
set_output_delay {*}$mem_clock  -max 2000 [get_ports $mem_ports -filter "direction == output"]
set_output_delay {*}$mem_clock  -min 0    [get_ports $mem_ports -filter "direction == output"]

set_input_delay  {*}$core_clock -max 2000 [get_ports $core_ports -filter "direction == input"]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_ports -filter "direction == input"]
set_output_delay {*}$core_clock -max 2000 [get_ports $core_ports -filter "direction == output"]
set_output_delay {*}$core_clock -min 0    [get_ports $core_ports -filter "direction == output"]
