# ------------------------------------------------------------------
# test_clk.sdc      Test clock and scan pad budgets
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

create_clock -name test_clk -period 20.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.4  [get_clocks test_clk]
set_clock_uncertainty -hold  0.05 [get_clocks test_clk]

# core_clk is held still. The clock mux passes test_clk in both scan modes,
# so core_clk reaches no register.
set_case_analysis 0 [get_ports core_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Scan inputs
# ------------------------------------------------------------------

# The data pads carry the scan inputs. The budget of scan_en is timed in
# capture, since shift holds it high by case analysis.
set_input_delay 8.0 -clock test_clk [get_ports rx_data*]
set_input_delay 8.0 -clock test_clk [get_ports scan_en]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

set_input_delay 3.5 -clock test_clk [get_ports rst_n]

# ------------------------------------------------------------------
# Scan outputs
# ------------------------------------------------------------------

set_output_delay -max 8.0 -clock test_clk [get_ports tx_data*]
set_output_delay -min 0.0 -clock test_clk [get_ports tx_data*]
