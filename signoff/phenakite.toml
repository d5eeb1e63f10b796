# ------------------------------------------------------------------
# phenakite.toml      Sign-off configuration of the chip
# ------------------------------------------------------------------

include = ["signoff/phenakite.limits.toml", "signoff/phenakite.common.toml"]
design  = "design.json"

# The flow variant whose results are judged
[vars]
variant = "base"
grade   = "133"

# ------------------------------------------------------------------
# Files
# ------------------------------------------------------------------

[files]
synth = "build/flow/results/ihp-sg13g2/phenakite/$variant/1_2_yosys.v"
odb   = "build/flow/results/ihp-sg13g2/phenakite/$variant/6_final.odb"
gds   = "build/flow/results/ihp-sg13g2/phenakite/$variant/6_final.gds"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The run whose activity gives the power; the feed points are common
[power]
workload = "test=workload"
