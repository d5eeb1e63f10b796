# ------------------------------------------------------------------
# phenakite_eco.toml      Sign-off configuration of the release 1.2 ECO
# ------------------------------------------------------------------

include = ["signoff/phenakite.limits.toml", "signoff/phenakite.common.toml"]
design  = "build/eco/src/design.json"

# The ECO's flow variant, on the patched copy of the sources
[vars]
variant = "eco"

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

# The netlist is the patched RTL's, from release 1.1's synthesis script,
# so equivalence proves the layout against the new function
[files]
synth = "build/flow/results/ihp-sg13g2/phenakite/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/phenakite/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/phenakite/$variant/6_final.gds"

# ------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------

# Release 1.1's final database is the start. Logic and routing change
# where the function needs them, so netlist and layers are left free.
[frozen]
start  = "build/flow/results/ihp-sg13g2/phenakite/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  "u_core.u_status_unit.lost_flag*",
  "eco_clock_leaf_*",
]
reason = "The 24 lost-alignment flags are new registers, each clocked from a leaf of its own shift group's tree; where no leaf near it had room, a new leaf buffer joins the tree at the depth of every other leaf"

# ------------------------------------------------------------------
# Goals of the ECO
# ------------------------------------------------------------------

# From the plan: 24 registers, 276 cells of their cones, a few ties and
# leaf buffers, and hold buffers on the new scan hops
[[goal]]
figure = "cells_added"
max    = 500

# From the plan: the nets of the new cells and of the changed pins, and
# those that the router must take up again
[[goal]]
figure = "nets_rerouted"
max    = 800
