# ------------------------------------------------------------------
# place.tcl      Clocks, scan chains and ties after global placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/spares.tcl

# Spare cells
# Placed ahead of the stitching, so that their flops join the groups and
# chains of their places
insert_spares

# Stitching by location
# Groups and chains follow the placed flops, so the clock pins and the
# scan path are connected only now.
scan_stitch $::env(RESULTS_DIR)/scan_chains.json

# Tie sharing
# The floorplan leaves one tie cell per load. They are shared only after
# the stitching, which removes the ties on the scan output muxes.
source $::env(FLOW_DIR)/ties.tcl
place_revision_ties

# Buffers from timing-driven placement have no supply connection yet
global_connect
hold_spares
