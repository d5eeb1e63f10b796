# ------------------------------------------------------------------
# config.mk      ORFS settings of the phenakite chip
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = phenakite
export DESIGN_NICKNAME = phenakite

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR    := $(PROJECT_DIR)/flow

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FRAME_STORE = RM_IHPSG13_2P_256x32_c2_bm_bist
CONN_MEMORY = RM_IHPSG13_1P_256x48_c2_bm_bist
SRAMS       = $(FRAME_STORE) $(CONN_MEMORY)

export FRAME_STORE_MASTER = $(FRAME_STORE)
export CONN_MEMORY_MASTER = $(CONN_MEMORY)

export ADDITIONAL_LEFS      = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# Both corners are repaired, synthesis maps against the slow one
export CORNERS   = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Per-corner wire estimates and LEF via resistances, as sign-off extracts
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# Pads are instantiated only, never inferred as buffers
export DONT_USE_CELLS = sg13g2_IOPad*

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export VERILOG_FILES         ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE              ?= $(PROJECT_DIR)/constraints/flow.sdc
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
# The speed grade's core clock period (constraints/core_clk_$(SPEED_GRADE).sdc)
export SPEED_GRADE           ?= 133
export ABC_CLOCK_PERIOD_IN_PS = $(if $(filter 150,$(SPEED_GRADE)),6666,7500)
export REMOVE_ABC_BUFFERS     = 1

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline frozen with the RTL, from 52% utilization of the scan netlist
export DIE_WIDTH  = 4025.28
export DIE_HEIGHT = 1810.62

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pads.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export DONT_BUFFER_PORTS   = 1

# Scan flops replace all others except these
export SCAN_EXCLUDE = *.u_sync.meta_q* *shift_phase_q*

# Pad ring, from the die edge inwards
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE    = 70
export IO_LENGTH          = 180

# Tier heights in um, south to north; bands share what the macros leave
export RECEIVE_BAND    = 290
export MACRO_GAP       = 15
export CENTRAL_CHANNEL = 90
export TRANSMIT_BAND   = 120
export COLUMN_CHANNEL  = 77

# Orientations put every macro's pin edge towards its logic
export LOWER_CONN_MEMORY_ORIENT = R0
export LOWER_FRAME_STORE_ORIENT = MX
export UPPER_FRAME_STORE_ORIENT = R0
export UPPER_CONN_MEMORY_ORIENT = MX

# Keep-out around each macro, in um
export MACRO_KEEPOUT = 10

# Where the column channels meet the central channel, in um either side of
# a column channel, and the placement density held there, in percent
export CHANNEL_MOUTH_REACH   = 100
export CHANNEL_MOUTH_DENSITY = 30

# ------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------

export PDN_TCL      = $(FLOW_DIR)/power.tcl
export POST_PDN_TCL = $(FLOW_DIR)/supply_pads.tcl

# The ring's lines are wider than 5 um and run the core's length, so the
# kit's rule TM2.bR asks 5 um between them. Two offsets, two widths and
# the spacing make up the 31 um of the floorplan's margin for the ring.
export CORE_RING_WIDTH   = 8.5
export CORE_RING_SPACING = 5
export CORE_RING_OFFSET  = 4.5

export TOP_SUPPLY_LAYER = TopMetal2

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

export PLACE_DENSITY         = 0.60

# Release 2.0's netlist, placed without the placer's routability loop,
# overflowed global routing by 89 to 98 tracks on Metal3 and Metal5 where
# the column channels meet the central channel, spares or none. With the
# loop it routed clean, but the clock tree's trial route overflowed there
# again. With the loop and the channel mouths at half density (Floorplan)
# it routes clean even with 0.5 of Metal3 and 0.3 of Metal5 held back.
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl

# Loads share a tie cell after global placement while their bounding
# box has a half-perimeter of at most this, in um. 60 um rather than 40
# keeps the starting utilization under 52.5% with the output timer's
# settled lanes, which add about 0.18 points.
export TIE_SHARE_SPAN = 60

# Spare cells go in after global placement, one cluster at each site.
# Unit sites add a select and a reset gate for each of their extra flops
# and a second toggle.
export SPARE_SITES      = $(FLOW_DIR)/spare_sites.csv
export SPARE_CLUSTER    = inv_1:2 nand2_1:2 nor2_1:2 and2_1:1 or2_1:1 a21oi_1:1 o21ai_1:1 xor2_1:1 \
                          mux2_1:1 buf_4:1 dlygate4sd3_1:1
export SPARE_UNIT_EXTRA = mux2_1:3 nor2_1:2 xor2_1:1
export SPARE_FLOP       = sg13g2_sdfrbpq_1
export SPARE_ROW_LENGTH = 30

# ------------------------------------------------------------------
# Placement repair
# ------------------------------------------------------------------

export POST_RESIZE_TCL     = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_done.tcl
export SKIP_REPORT_METRICS = 1

export PLACE_SETUP_MARGIN = 0.05

# The flow SDC under a name of its own, since ORFS unsets SDC_FILE
# after synthesis
export FLOW_SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

export PRE_CTS_TCL  = $(FLOW_DIR)/clock.tcl
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl

# The kit's fanout limit of 8 binds the tree as well
export CTS_CLUSTER_SIZE     = 8
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE     = 300
export CTS_BUF_LIST         = sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# The tree builder's own leaf was its trunk buffer, which drew most of
# the clock power for eight registers within 100 um. sg13g2_buf_2 broke
# the clock slew limit of 150 ps at typical.
export CTS_LEAF_BUFFER = sg13g2_buf_4

# Port budgets follow the built tree, so timing is repaired only after
# the SDC has been read again with propagated clocks
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS          = 1

# A tap with more sinks than this is split into parts of equal count.
# Group 1's south tap has 1,953 of its group's 3,146 sinks, and the
# largest tap of the other groups 1,453.
export CLOCK_TAP_SINKS = 1500

# A tree buffer that clocks registers only, and stands further than this
# from their centre, goes to it, in um (Clock tree, clock_repair.tcl)
export CLOCK_BUFFER_REACH = 60

# No balance cell may put more than CLOCK_BALANCE_CELLS balance cells
# above a clock pin, or take its insertion from the clock pad past
# CLOCK_INSERTION_CAP, in ns at slow on the tree stage's trial route.
# The extracted insertion came out 0.05 ns below the trial route's in
# release 1.0 and 0.06 ns above it in release 2.0 (cts-15 and route-06,
# cts-27 and route-17), and the test clock's pad adds 0.05 ns, so the
# cap leaves 0.2 ns of the 3.5 ns limit for both.
export CLOCK_BALANCE_CELLS = 3
export CLOCK_INSERTION_CAP = 3.30

# Leaf buffers earlier than their group's latest by more than this get
# a balance cell ahead, in ns. 0.1 added 490 buffers to the tree of release 1.1
# and left its skew at 0.54 ns, as 0.2 did: the earliest register hung on
# a buffer beside leaf buffers, where the balance did not see it.
export LEAF_BALANCE_WINDOW = 0.2

# Margins over the gap between the global-route estimate and sign-off's
# extracted timing, which route-04 left at about 0.1 ns in hold
export SETUP_SLACK_MARGIN = 0.1
export HOLD_SLACK_MARGIN  = 0.15

# Setup slack in ns that hold repair leaves on a path it delays, the 0.1 ns above and 0.2 ns of route-16's drift
export HOLD_SETUP_MARGIN  = 0.3

# The routed repair puts a buffer beside every macro input whose slew
# passes this, in ns, at 84% of the macros' limit of 0.595 ns at slow:
# routing again took one from under it to 0.631 ns (route-09)
export ECO_MACRO_SLEW = 0.5
export TNS_END_PERCENT    = 100

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Global routing only routes: its repair is made at the end of the clock
# tree stage on a trial route, since the flow scripts' incremental repair
# after global routing stopped with DRT-9419 on release 2.0's netlist
export SKIP_INCREMENTAL_REPAIR = 1

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_done.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/connect.tcl

# Each round of antenna repair after detailed routing reruns the router's
# first passes, so most diodes go in at global routing
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Repair after global routing keeps the placement's design rules
export SLEW_MARGIN = 20
export CAP_MARGIN  = 40

# Plain fill cells only; the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# ------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------

# Repair on sign-off's corner parasitics of the routed layout, then a
# detailed route of every signal net from the updated global route
export ROUTED_REPAIR   = 1
export ECO_HOLD_MARGIN = 0.05

# Rounds of repair and routing again at most, the first included, and
# the setup margin of the rounds after the first, in ns: routing again
# after rounds at 0.03 ns left setup at -0.108, -0.192 and -0.120 ns
# (route-16)
export ECO_ROUNDS = 4
export ECO_ROUND_SETUP_MARGIN = 0.2

# Clock insertion from the pad that the routed repair trims the latest
# registers to, in ns at slow: the specification's 3.5 ns less the test
# clock's 0.05 ns of later pad and 0.05 ns for routing again (route-17)
export ECO_INSERTION_TARGET = 3.40

# Window of the leaf balance on the extracted layout, in ns at slow: a
# leaf buffer whose registers arrive more than this before the latest
# register gets a balance cell, which leaves room under the 0.6 ns skew
# limit for routing again and the fast corner
export ECO_LEAF_WINDOW = 0.45

# ------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------

# IR drop is judged from the core supply pads, by sign-off
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

