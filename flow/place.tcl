# ------------------------------------------------------------------
# place.tcl      Group clocks and scan chains after global placement
# ------------------------------------------------------------------

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Stitching by location
# Groups and chains follow the placed flops, so the clock pins and the
# scan path are connected only now.
scan_stitch $::env(RESULTS_DIR)/scan_chains.json

# Buffers from timing-driven placement have no supply connection yet
global_connect
