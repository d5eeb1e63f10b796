# ------------------------------------------------------------------
# place_repair.tcl      Design rules and setup repair after placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/macro_nets.tcl

# Design rules
# The library lets a weak gate drive a long net at up to 2.5 ns of slew,
# and such nets lost several ns each once routed and extracted. Slew is
# held to 1.2 ns here, and capacitance keeps a margin for the router's
# detours over the placement estimate.
set_max_transition 1.2 [current_design]
repair_design -slew_margin 20 -cap_margin 40 -match_cell_footprint -verbose

# Setup only, with ideal clocks; hold waits for the tree. The repaired
# slack is the figure that decides changes to the RTL.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
global_connect
