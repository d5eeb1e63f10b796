# ------------------------------------------------------------------
# core_clk_150.sdc  Core clock and tx_data budget of the 150 MHz grade
# ------------------------------------------------------------------

# Read ahead of core_clk.sdc in func and bist, and by the flow SDC.
# Specification Section 12: the 150 MHz speed grade, 6.666 ns

create_clock -name core_clk -period 6.666 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05  [get_clocks core_clk]

# Clock pad to data pad within 12 ns into 10 pF: one period plus 5.334 ns
set_output_delay -max -5.334 -clock core_clk [get_ports tx_data*]
set_output_delay -min  0.0 -clock core_clk [get_ports tx_data*]
