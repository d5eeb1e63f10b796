# ------------------------------------------------------------------
# phenakite_150.limits.toml  Limits of the 150 MHz speed grade
# ------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# Planned size is 32,000 cells; this is twice that, as a ceiling
cells = 64000

[limits]
# 2% per rail at 1.25 times the functional workload's power.
# Static drop is linear in current, so 1.6% at the workload's power.
ir_drop_pct = 1.6

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[timing]
# Data inputs are asynchronous: pad to first synchronizer flop
max_delay_ns = 2.5

# 150 MHz speed grade (6.666 ns): only the core clock is faster
[[timing.clock]]
name           = "core_clk"
modes          = ["func", "bist", "capture", "shift"]
period_ns      = 6.666
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name           = "test_clk"
modes          = ["func", "bist", "capture", "shift"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.4]

# ------------------------------------------------------------------
# Ports, counted from the clock pad
# ------------------------------------------------------------------

# Clock pad to data pad within 12 ns into 10 pF
[[timing.port]]
name      = "tx_data"
modes     = ["func", "bist"]
output_ns = [0.0, -5.334]
against   = "pin"
load_ff   = 10000

# Scan outputs share the data pads
[[timing.port]]
name      = "tx_data"
modes     = ["capture", "shift"]
output_ns = [0.0, 8.0]
against   = "pin"
load_ff   = 10000

# Scan inputs share the data pads
[[timing.port]]
name     = ["rx_data", "scan_en"]
modes    = ["capture", "shift"]
input_ns = [8.0, 8.0]
against  = "pin"

# Synchronous reset
[[timing.port]]
name     = "rst_n"
modes    = ["func", "bist", "capture", "shift"]
input_ns = [3.5, 3.5]
against  = "pin"

# Board drivers and loads of every pad
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10000

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

# Line bits of all 24 lanes per microsecond, each way,
# at four samples a bit on a 150 MHz core clock
[[goal]]
figure = "bench_rx_mbps"
min    = 900

[[goal]]
figure = "bench_tx_mbps"
min    = 900

# Outline at the 52% starting utilization, frozen with the RTL:
# die 4,025.28 x 1,810.62 um
[[goal]]
figure = "die_area_um2"
max    = 7290000
