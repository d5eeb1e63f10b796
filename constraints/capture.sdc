# ------------------------------------------------------------------
# capture.sdc      Mode pins of the scan capture pulse
# ------------------------------------------------------------------

# Capture holds test_mode at 10, so the clock mux passes test_clk and the
# flops take functional data while scan_en is low.
set_case_analysis 1 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]

# scan_en is not held, although the capture edge has it low, so that its
# fall before that edge and its rise after it are timed against the 8 ns
# pad budget at every scan flop and group gate.

# The pad-to-pad path from scan_en through the scan output muxes does not
# fit in one test_clk cycle beside the 8 ns pad budgets, so tx_data is not
# strobed in the test_clk cycle in which scan_en changes.
set_false_path -from [get_ports scan_en] -to [get_ports tx_data*]
