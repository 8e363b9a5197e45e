# MODE func, AS THE LAYOUT FLOW READS IT
# Sign-off's func mode holds scan_en low (test_controls.sdc). The flow leaves
# it free, so that repair_design gives its net (the scan flops' SE pins, the
# chain-end gates and the eight lanes' scan_en pins) a buffer tree, and so
# that its repair covers the shift paths. scan_en is timed like the lanes'
# scan_en port, at 40% of clk_core.
source constraints/yeadon_ssb/func.sdc

set scan_en_clock [at_mean_arrival clk_core]
set scan_en_budget [expr {0.40 * 941}]
set_input_delay {*}$scan_en_clock -max $scan_en_budget [get_ports scan_en]
set_input_delay {*}$scan_en_clock -min 0 [get_ports scan_en]

# Each top chain end leaves through an AND with scan_en, and each lane chain
# end through the lane's own; scan_en turns only between capture and shift.
# The tester strobes scan_out a whole shift cycle after it turns, so that path
# gets the shift period.
set_max_delay 10000 -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
