# REQUEST AND WIDTH PORTS (clk_core)
# The scheduler's request and width registers sit next to the lane's north
# pins, and the lane registers them too. The top keeps 40% of the period for
# clock-to-output and the wire, the lane 60% to reach the request queue
# beyond the macro band.
set scheduler_budget [expr {0.40 * $core_period}]

set_input_delay  {*}$core_clock -max $scheduler_budget [get_ports {sreq_valid sreq_addr* width_valid width_data*}]
set_input_delay  {*}$core_clock -min 0                 [get_ports {sreq_valid sreq_addr* width_valid width_data*}]
set_output_delay {*}$core_clock -max $scheduler_budget [get_ports {sreq_ready width_ready}]
set_output_delay {*}$core_clock -min 0                 [get_ports {sreq_ready width_ready}]
