# ------------------------------------------------------------------
# core_clk.sdc      Test clock, data inputs and reset of func and bist
#
# The core clock and the tx_data budget come first, from the speed
# grade's file: core_clk_133.sdc or core_clk_150.sdc
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Test clock
# ------------------------------------------------------------------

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
