# ------------------------------------------------------------------
# func.sdc      Mode pins of functional operation
# ------------------------------------------------------------------

# Functional mode holds test_mode at 00 and scan_en low, so the clock mux
# passes core_clk and the pads carry functional data. Code 11 decodes as 00.
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports scan_en]
