# ------------------------------------------------------------------
# flow.sdc      Constraints of synthesis, placement, tree and repair
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

# The core clock and its tx_data budget come from the speed grade's file,
# which config.mk names by SPEED_GRADE (133 or 150)
source $::env(PROJECT_DIR)/constraints/core_clk_$::env(SPEED_GRADE).sdc
create_clock -name test_clk -period 20.0 [get_ports test_clk]
set_clock_uncertainty -setup 0.4   [get_clocks test_clk]
set_clock_uncertainty -hold  0.05  [get_clocks test_clk]

# test_mode is left free, so both clocks reach every register through the
# clock mux. The mux passes one of them at a time and test_mode changes only
# under reset, so no path runs from one clock to the other.
set_clock_groups -logically_exclusive -group core_clk -group test_clk

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------
# Board drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]

# 10 pF on every output pad (the kit's Liberty counts in pF)
set_load 10.0 [all_outputs]

# ------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------
# Mode pins
# ------------------------------------------------------------------

# test_mode changes only while rst_n holds the chip in reset, and every
# sign-off mode holds it by case analysis. Its zero delay only gives it a
# launching clock. Its paths get four cycles for setup and no hold check.
# A false path would leave the test enables of the register clock gates
# unconstrained, since they take scan_mode, which test_mode alone decodes.
set_input_delay 0.0 -clock core_clk [get_ports test_mode*]
set_multicycle_path -setup 4 -from [get_ports test_mode*]
set_false_path -hold -from [get_ports test_mode*]

# The clock mux's select carries no clock. Its arc is cut so that the
# arrival from test_mode does not enter the clock network, where the tree
# balance reads the register clock arrivals.
set_disable_timing -from S -to X [get_cells -hierarchical *u_clock_mux.u_cell]

set_input_delay 8.0 -clock test_clk [get_ports scan_en]

# scan_en is timed in capture, as sign-off times it. Its pad-to-pad path
# through the scan output muxes does not fit in one test_clk cycle beside
# the 8 ns pad budgets, so tx_data is not strobed in the test_clk cycle in
# which scan_en changes.
set_false_path -from [get_ports scan_en] -to [get_ports tx_data*]

# ------------------------------------------------------------------
# Data inputs
# ------------------------------------------------------------------

set first_stages [get_pins {*.u_sync.meta_q*/D}]

# rx_data is asynchronous to core_clk. Its zero delay only gives it a
# launching clock, since the bounds below replace that clock's requirement
# on every path from these pads.
set_input_delay 0.0 -clock core_clk [get_ports rx_data*]

# Only the delay from the pad to the first synchronizer stage is bounded,
# since that stage resolves a sample taken at any point of the bit.
set_max_delay 2.5 -ignore_clock_latency -from [get_ports rx_data*] -to $first_stages

# The scan inputs on rx_data also reach their chains' first flops. The 8 ns
# pad budget in a 20 ns cycle leaves 11.6 ns after uncertainty, here without
# credit for the capture clock's latency.
set_max_delay 11.6 -ignore_clock_latency -from [get_ports rx_data*]

# No hold check from rx_data: the synchronizer takes any sampling point, and
# the scan inputs hold for 8 ns after each test_clk edge.
set_false_path -hold -from [get_ports rx_data*]

# ------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------

set_input_delay 3.5 -clock core_clk [get_ports rst_n]
set_input_delay 3.5 -clock test_clk -add_delay [get_ports rst_n]

# ------------------------------------------------------------------
# Data outputs
# ------------------------------------------------------------------

# Clock pad to data pad within 12 ns in func and bist: set by the speed
# grade's file above

# Scan outputs
set_output_delay -max 8.0 -clock test_clk -add_delay [get_ports tx_data*]
set_output_delay -min 0.0 -clock test_clk -add_delay [get_ports tx_data*]
