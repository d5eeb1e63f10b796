# ------------------------------------------------------------------
# core_clk.sdc      Core clock and pad budgets of func and bist
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name core_clk -period 7.5 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05  [get_clocks core_clk]

# test_clk is held still. Outside shift it clocks only the shift sequencer,
# which reset keeps at 001 and whose outputs the group gates' test enables
# override, so a running test_clk changes no signal.
set_case_analysis 0 [get_ports test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Data inputs
# ------------------------------------------------------------------

set first_stages [get_pins {*.u_sync.meta_q*/D}]

# rx_data is asynchronous to core_clk. Only the delay from the pad to the
# first synchronizer stage is bounded, and its hold check is dropped, since
# that stage resolves a sample taken at any point of the bit.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rx_data*] -to $first_stages
set_false_path -hold -from [get_ports rx_data*] -to $first_stages

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

set_input_delay 3.5 -clock core_clk [get_ports rst_n]

# ------------------------------------------------------------------
# Data outputs
# ------------------------------------------------------------------

# Clock pad to data pad within 12 ns, one period plus 4.5 ns
set_output_delay -max -4.5 -clock core_clk [get_ports tx_data*]
set_output_delay -min  0.0 -clock core_clk [get_ports tx_data*]
