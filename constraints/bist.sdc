# ------------------------------------------------------------------
# bist.sdc      Mode pins of memory self-test
# ------------------------------------------------------------------

# Self-test holds test_mode at 01 and scan_en low, so the clock mux passes
# core_clk and the pads carry the test result.
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 1 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports scan_en]
