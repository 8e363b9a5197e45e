# TEST CONTROLS
# The top holds scan_en low in functional operation, so sign-off's func mode
# holds the lane's port low too. The flow reads func.sdc alone, with scan_en
# timed at 40% of clk_core, so that its repair also covers the shift paths.
set_case_analysis 0 [get_ports scan_en]
