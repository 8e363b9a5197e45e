# FABRIC PORT (clk_mem)
# The top's fab<k>_* pins sit directly below the lane's, so 20 ps is added to
# the 1.0 ns fabric budget for the top's port buffer and the wire to the lane.
set fabric_budget [expr {1000 + 20}]

set fabric_inputs  [get_ports fab_* -filter "direction == input"]
set fabric_outputs [get_ports -filter "direction == output" {fab_req_* fab_rsp_ready fab_phase fab_rst_n}]

# The data is still budgeted from the mean clk_mem arrival, as the
# specification's port limits count, not from the fab_clk pin.
set_input_delay  {*}$mem_clock -max $fabric_budget $fabric_inputs
set_input_delay  {*}$mem_clock -min 0              $fabric_inputs
set_output_delay {*}$mem_clock -max $fabric_budget $fabric_outputs
set_output_delay {*}$mem_clock -min 0              $fabric_outputs
