# FABRIC PORT (clk_mem)
# The top's fab<k>_* pins sit directly below the lane's, so 20 ps is added to
# the 1.0 ns fabric budget for the top's port buffer and the wire to the lane.
set fabric_budget [expr {1000 + 20}]

set_input_delay  {*}$mem_clock -max $fabric_budget [get_ports fab_* -filter "direction == input"]
set_input_delay  {*}$mem_clock -min 0              [get_ports fab_* -filter "direction == input"]
set_output_delay {*}$mem_clock -max $fabric_budget [get_ports fab_* -filter "direction == output"]
set_output_delay {*}$mem_clock -min 0              [get_ports fab_* -filter "direction == output"]
