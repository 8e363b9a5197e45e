# LINE PORT (clk_core)
# The line is registered here and in the top's two-entry input buffer, which
# sits above the lane's north pins. The top keeps 40% of the period.
set line_budget [expr {0.40 * $core_period}]

set_output_delay {*}$core_clock -max $line_budget [get_ports {line_valid line_data* line_poison}]
set_output_delay {*}$core_clock -min 0            [get_ports {line_valid line_data* line_poison}]
set_input_delay  {*}$core_clock -max $line_budget [get_ports line_ready]
set_input_delay  {*}$core_clock -min 0            [get_ports line_ready]
