# ------------------------------------------------------------------
# phenakite_metal.toml      Sign-off of the release 2.1 metal change
# ------------------------------------------------------------------

include = ["signoff/phenakite.limits.toml", "signoff/phenakite.common.toml"]
design  = "design.json"

# The metal change's flow variant
[vars]
variant = "metal"
grade   = "133"

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

# The netlist is release 2.1's RTL from the base's synthesis script, so
# equivalence proves the spare logic against the new function
[files]
synth = "build/flow/results/ihp-sg13g2/phenakite/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/phenakite/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/phenakite/$variant/6_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# Release 2.0's final database, rebuilt from its own commit, is the
# start. The layers listed stay as they were, shape for shape; the
# change's masks are the others, Metal1 to Metal5 and Via1 to Via4.
[frozen]
start  = "build/release-2.0/build/flow/results/ihp-sg13g2/phenakite/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["Cont", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------
# Goals of the metal change
# ------------------------------------------------------------------

# The netlist counts a cell only while one of its pins is connected, so
# the flip of revision bit 0 reads as u_high added and u_low removed;
# base_layers above proves that every cell stands where it stood
[[goal]]
figure = "cells_added"
max    = 1

[[goal]]
figure = "cells_removed"
max    = 1

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The nets whose pins move, and no held neighbour
[[goal]]
figure = "nets_rerouted"
max    = 20
