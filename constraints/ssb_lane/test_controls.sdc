# TEST CONTROLS
# The top holds scan_en low in functional operation, so sign-off's func mode
# holds the lane's port low too. The flow reads flow.sdc, with scan_en free.
set_case_analysis 0 [get_ports scan_en]
