# ------------------------------------------------------------------
# phenakite_150.toml      Sign-off of the 150 MHz speed grade
# ------------------------------------------------------------------

# The same layout as phenakite.toml, judged at a core clock of 6.666 ns;
# design_150.json differs from design.json only in that clock's period,
# so the bench runs at 6.666 ns
include = ["signoff/phenakite_150.limits.toml", "signoff/phenakite.common.toml"]
design  = "design_150.json"

[vars]
variant = "base"
grade   = "150"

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

# The run whose activity gives the power, at 6.666 ns
[power]
workload = "test=workload"
