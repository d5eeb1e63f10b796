# ------------------------------------------------------------------
# shift.sdc      Mode pins of scan shift
# ------------------------------------------------------------------

# Shift holds test_mode at 10 and scan_en high, so the clock mux passes
# test_clk, the shift sequencer drives the group gates and the pads carry
# the chain ends.
set_case_analysis 1 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 1 [get_ports scan_en]

# No multicycle path is set. Each group pulses on every third test_clk edge,
# but every path is timed at the full test_clk rate with hold at the same
# edge, which is pessimistic for setup and exact for hold between groups.
