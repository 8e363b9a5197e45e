# TEST CONTROLS
# In functional operation the tester holds scan_en low, so sign-off's func
# mode holds it low too. The layout flow reads flow.sdc, with scan_en free.
set_case_analysis 0 [get_ports scan_en]
