# MODE func, AS THE LAYOUT FLOW READS IT
# Sign-off's func mode holds scan_en low (test_controls.sdc). The flow leaves
# it free, timed at 40% of clk_core, so that its repair also covers the shift
# paths.

# Until the tree is built, clocks.sdc leaves the forwarded clock out.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source constraints/ssb_lane/func.sdc

# Each chain end leaves through an AND with scan_en, which turns only between
# capture and shift. The tester strobes scan_out a whole shift cycle after it
# turns, so that path gets the shift period.
set chain_ends [get_ports {scan_out[*]}]
set_max_delay 10000 -from [get_ports scan_en] -to $chain_ends
