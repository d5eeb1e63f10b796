# ------------------------------------------------------------------
# capture.sdc      Mode pins of the scan capture pulse
# ------------------------------------------------------------------

# Capture holds test_mode at 10 and scan_en low, so the clock mux passes
# test_clk, every group gate is open and the flops take functional data.
set_case_analysis 1 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports scan_en]
