# ------------------------------------------------------------------
# phenakite.toml      Sign-off configuration of the chip
# ------------------------------------------------------------------

include = "signoff/phenakite.limits.toml"
design  = "design.json"
