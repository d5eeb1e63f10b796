# ------------------------------------------------------------------
# place_repair.tcl      Setup repair of the placed netlist
# ------------------------------------------------------------------

# Setup only, with ideal clocks; hold waits for the tree. The repaired
# slack is the figure that decides changes to the RTL.
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
global_connect
