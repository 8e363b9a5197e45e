# MODE func, AS THE LAYOUT FLOW READS IT
# Sign-off's func mode holds scan_en low (test_controls.sdc). The flow leaves
# it free, so that repair_design gives its net (the scan flops' SE pins, the
# chain-end gates and the eight lanes' scan_en pins) a buffer tree.

# Until the tree is built, forwarded.sdc leaves the forwarded clocks out.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
source constraints/yeadon_ssb/func.sdc

set scan_en_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_en_clock -max 0 [get_ports scan_en]
set_input_delay {*}$scan_en_clock -min 0 [get_ports scan_en]

# scan_en turns only between capture and shift, under the tester's control,
# and reaches flops of all four clocks here. Every path from it gets the
# shift period, as the chain ends' paths through their AND gates do. Timed
# against the registers' own clocks, with the crossing bounds of func.sdc,
# it read -473 ps into the APB flops (run T6, global route).
set_max_delay 10000 -from [get_ports scan_en]

# test_mode is free during placement for the same reason. Held low by
# func.sdc, its net (36 loads from the west edge to x = 407 um, the clock
# unit's gates among them) got no buffer and reached 1.7 ns of slew at SS in
# run T11s. From the tree on it is held low again, because free it opens the
# reset synchronizers' test bypass, and the repair after the tree chased a
# path from rst_core_n through that bypass to ckpt_valid (-594 ps, run T13).
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  unset_case_analysis [get_ports test_mode]
  set_input_delay {*}$scan_en_clock -max 0 [get_ports test_mode]
  set_input_delay {*}$scan_en_clock -min 0 [get_ports test_mode]
  set_max_delay 10000 -from [get_ports test_mode]
}
