# ------------------------------------------------------------------
# phenakite.common.toml      Sign-off settings of every chip release
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Corners and macros
# ------------------------------------------------------------------

# The kit's corners, with the pad library at each
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Views from the kit's SRAM folder, as the flow reads them. The flow
# platform's copy of the 256x48 Liberty states an output pin's
# max_capacitance as the string "6.4e-14" in place of 0.064.
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"]
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib"

[[macro]]
name  = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lef   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef"
gds   = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"]
[macro.lib]
slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"
typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib"
fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/common.sdc", "constraints/core_clk_$grade.sdc", "constraints/core_clk.sdc", "constraints/func.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/common.sdc", "constraints/core_clk_$grade.sdc", "constraints/core_clk.sdc", "constraints/bist.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/common.sdc", "constraints/test_clk.sdc", "constraints/capture.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/common.sdc", "constraints/test_clk.sdc", "constraints/shift.sdc"]

# ------------------------------------------------------------------
# Pads
# ------------------------------------------------------------------

# The shift sequencer's three registers set the group gates' enables, so
# test_clk reaches them from the clock mux ahead of the gates, about 2.8 ns
# before the mean of the registers at slow. In capture they take scan_en,
# whose 8 ns budget is timed to them against that early clock.
[[timing.offset]]
name   = ["u_core.u_test_control.shift_phase_q*"]
reason = "The shift sequencer clocks ahead of the group gates whose enables it sets, so it stands apart from the registers' mean; scan_en's budget to it is timed against its own clock"

[[timing.macro_pin]]
name   = ["tx_pads*.u_pad/pad"]
reason = "The 10 pF board load is above the output pad's Liberty limit of 2.1 pF, and within its delay tables, which reach 15 pF"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["rx_data"]
to     = ["*.u_sync.meta_q"]
reason = "Each lane comes from a sender on its own oscillator and forwards no clock"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func", "bist"]
reason = "The reset pad is sampled by two registers before the registered reset tree"

# In the scan modes the tester drives rst_n in step with test_clk, and in
# shift the chains run through the reset registers.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["capture", "shift"]
reason = "In scan the tester drives rst_n in step with test_clk, and its pad budget is timed"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "The mode select changes only while rst_n holds the chip in reset"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

# The scan outputs stay compared: with scan_en low, each scan output mux
# passes its functional data.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["rx_data[0]", "rx_data[4]", "rx_data[8]", "rx_data[12]", "rx_data[16]", "rx_data[20]"]
reason = "The flow swaps in scan flops and stitches six chains from these data inputs to the scan output muxes, through the spare scan flops too, whose D, while unused, is tied and whose Q reaches only scan inputs"

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

# The feed points are the six VDD and six VSS core pads, each given as
# [LAYER, x, y] in um where the strap that joins the pad to the core ring
# meets the pad. They are the supply_feeds of the floorplan report and
# move with the die whenever the core is resized.
[power]
mode        = "func"
sources.VDD = [
  ["TopMetal2", 835.00, 1521.00],
  ["TopMetal2", 1945.00, 1521.00],
  ["TopMetal2", 3055.00, 1521.00],
  ["TopMetal2", 835.00, 289.00],
  ["TopMetal2", 1945.00, 289.00],
  ["TopMetal2", 3055.00, 289.00],
]
sources.VSS = [
  ["TopMetal1", 966.83, 1501.00],
  ["TopMetal1", 2076.23, 1501.00],
  ["TopMetal1", 3185.63, 1501.00],
  ["TopMetal1", 966.83, 309.00],
  ["TopMetal1", 2076.23, 309.00],
  ["TopMetal1", 3185.63, 309.00],
]

# ------------------------------------------------------------------
# Decks
# ------------------------------------------------------------------

# The extra-rule decks run flat on one thread. On this die the front-end
# one had not finished after 100 minutes, so the whole run takes the
# main rules as a release of this size does.
[decks]
extra_rules = false
