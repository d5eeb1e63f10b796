# ------------------------------------------------------------------
# flow.mk      Make targets of the physical flow
# ------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
# Speed grade of the constraints: 133 (the specification's 7.5 ns) or 150
# (6.666 ns); the flow SDC reads constraints/core_clk_$(SPEED_GRADE).sdc
SPEED_GRADE  ?= 133
export SPEED_GRADE
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/flow.sdc
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
ROUTED_REPAIR ?= $(shell sed -n 's/^export ROUTED_REPAIR *= *//p' $(FLOW_CONFIG))
FLOW_PYTHON  ?= python3
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES    ?= 8

FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/phenakite/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/phenakite/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC)

# ------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes: the
# netlist or database of the stage before, its Tcl files, and the
# sections of config.mk that it reads. Files are named without their
# folder, so that a copy of the build or the checkout keeps its stages.
flow_section = awk -v want='^($(1))$$' \
  'prev ~ /^\# -+$$/ && /^\# / { keep = (substr($$0, 3) ~ want) } { prev = $$0 } keep' $(FLOW_CONFIG)

flow_key = { $(call flow_section,$(1)); \
  for file in $(2); do basename "$$file"; cat "$$file" || echo missing; done; } | sha256sum | cut -c1-16

# $(1) stage, $(2) config sections, $(3) input files, $(4) command, $(5) result
define flow_command
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@key=$$($(call flow_key,$(2),$(3))); \
	if [ -f $(5) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged ($$key)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(4) || exit 1; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/stage_times.txt; \
	  echo "$$key" > $(FLOW_STAMPS)/$(1); \
	fi
endef

# $(1) stage, $(2) config sections, $(3) input files, $(4) ORFS steps, $(5) result
flow_stage = $(call flow_command,$(1),$(2),$(3),$(ORFS) $(4),$(5))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place check-floorplan check-floorplan-fault \
        layout-picture routed-picture clean-flow

FLOW_CHECKS = $(FLOW_SDC) $(FLOW_ROOT)/constraints/core_clk_$(SPEED_GRADE).sdc $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/parasitics.tcl

synth:
	$(call flow_stage,synth,Design|Synthesis,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_ROOT)/constraints/core_clk_$(SPEED_GRADE).sdc,\
	  do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	$(call flow_stage,floorplan,Design|Floorplan|Power grid,\
	  $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.sdc \
	  $(addprefix $(FLOW_DIR)/,setup.tcl floorplan.tcl scan.tcl pads.tcl macros.tcl power.tcl \
	    supply_pads.tcl),\
	  do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)
	$(call flow_stage,floorplan-checks,Design,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_CHECKS),\
	  run RUN_SCRIPT=$(FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=2_9_checks FLOW_CHECK_STAGE=floorplan,\
	  $(FLOW_RESULTS)/floorplan.json)

# Global placement ends with the scan stitching and the sharing of tie
# cells; the checks fail on an unconstrained endpoint, an unmatched SDC
# name, an illegal macro or placement, and an unconnected supply.
place: floorplan
	$(call flow_stage,place,Design|Placement,\
	  $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl place.tcl ties.tcl spares.tcl spare_sites.csv),\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb)
	$(call flow_stage,place-checks,Design,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CHECKS),\
	  run RUN_SCRIPT=$(FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks FLOW_CHECK_STAGE=place,\
	  $(FLOW_RESULTS)/place.json)
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/placed.odb
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_BUILD)/scan_chains.json
	$(call flow_stage,place-repair,Design|Placement|Placement repair,\
	  $(FLOW_RESULTS)/3_3_place_gp.odb $(addprefix $(FLOW_DIR)/,setup.tcl place_repair.tcl place_done.tcl macro_nets.tcl parasitics.tcl),\
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_RESULTS)/3_place.odb)
	$(call flow_timing,3_place,placement,0)

# ------------------------------------------------------------------
# Timing reports
# ------------------------------------------------------------------

# Worst 20 paths of each sign-off mode at each corner, setup and hold,
# one session a mode and corner as sign-off runs them
FLOW_MODES = func:core_clk bist:core_clk capture:test_clk shift:test_clk
FLOW_CORNERS = slow fast
# Constraint files of a mode, in sign-off's order, relative to constraints/
mode_sdc = common.sdc $(if $(filter func bist,$(1)),core_clk_$(SPEED_GRADE).sdc core_clk.sdc,test_clk.sdc) $(1).sdc
FLOW_MODE_SDC = $(sort $(foreach mode,$(FLOW_MODES),$(addprefix $(FLOW_ROOT)/constraints/,\
  $(call mode_sdc,$(word 1,$(subst :, ,$(mode)))))))

flow_timing_runs = for corner in $(FLOW_CORNERS); do \
    pids=""; \
    for entry in $(FLOW_MODES); do \
      mode=$${entry%%:*}; \
      case $$mode in func|bist) sdc="$(call mode_sdc,func)";; *) sdc="$(call mode_sdc,shift)";; esac; \
      sdc="$${sdc% *} $$mode.sdc"; \
      rm -f $(FLOW_REPORTS)/$(1)_timing_$${mode}_$$corner.rpt; \
      $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/timing_report.tcl RUN_LOG_NAME_STEM=$(1)_timing_$${mode}_$$corner \
        TIMING_STAGE=$(1) TIMING_MODE=$$mode TIMING_CORNER=$$corner TIMING_SDC="$$sdc" \
        TIMING_PARASITICS=$(2) TIMING_PROPAGATED=$(3) > /dev/null 2>&1 & pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid; done; \
  done; \
  for entry in $(FLOW_MODES); do \
    for corner in $(FLOW_CORNERS); do \
      report=$(FLOW_REPORTS)/$(1)_timing_$${entry%%:*}_$$corner.rpt; \
      grep -q "^$$corner tns" $$report 2>/dev/null || \
        { echo "No timing report of $${entry%%:*} at $$corner, see $(FLOW_LOGS)/$(1)_timing_$${entry%%:*}_$$corner.log"; exit 1; }; \
      grep -E "^(stage|$$corner)" $$report; \
    done; \
  done

# $(1) database stem, $(2) parasitics, $(3) 1 once the tree is built
define flow_timing
	$(call flow_command,$(1)-timing,Design,$(FLOW_RESULTS)/$(1).odb $(FLOW_MODE_SDC) \
	  $(addprefix $(FLOW_DIR)/,timing_report.tcl parasitics.tcl),\
	  $(call flow_timing_runs,$(1),$(2),$(3)),$(FLOW_REPORTS)/$(1)_timing_func_slow.rpt)
endef

# ------------------------------------------------------------------
# Clock tree, routing and GDS
# ------------------------------------------------------------------

.PHONY: cts grt route gds

cts: place
	$(call flow_stage,cts,Design|Clock tree,\
	  $(FLOW_RESULTS)/3_place.odb $(FLOW_RESULTS)/3_place.sdc $(FLOW_SDC) \
	  $(addprefix $(FLOW_DIR)/,setup.tcl clock.tcl clock_balance.tcl clock_repair.tcl clock_report.tcl hold_repair.tcl connect.tcl parasitics.tcl),\
	  do-4_1_cts do-4_cts,$(FLOW_RESULTS)/4_cts.odb)
	$(call flow_timing,4_cts,placement,1)

# Global routing ends in repair against its own parasitics and fails on
# any overflow; detailed routing starts from its database.
grt: cts
	$(call flow_stage,grt,Design|Routing,\
	  $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc \
	  $(addprefix $(FLOW_DIR)/,setup.tcl route.tcl global_route_done.tcl clock_report.tcl parasitics.tcl),\
	  do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb)
	$(call flow_timing,5_1_grt,global_routing,1)

# Detailed routing, then repair on the extracted layout with the touched
# nets routed again, then fill cells
route: grt
	$(call flow_command,route,Design|Routing,\
	  $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_RESULTS)/5_1_grt.sdc \
	  $(addprefix $(FLOW_DIR)/,setup.tcl connect.tcl),\
	  $(ORFS) do-5_2_route && cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_detail.odb,\
	  $(FLOW_RESULTS)/5_2_detail.odb)
	$(call flow_command,eco,Design|Routed repair,\
	  $(FLOW_RESULTS)/5_2_detail.odb $(FLOW_SDC) $(addprefix $(FLOW_DIR)/,setup.tcl eco.tcl hold_repair.tcl),\
	  $(if $(filter 1,$(ROUTED_REPAIR)),\
	    $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_2_eco,\
	    cp $(FLOW_RESULTS)/5_2_detail.odb $(FLOW_RESULTS)/5_2_route.odb),\
	  $(FLOW_RESULTS)/5_2_route.odb)
	$(call flow_stage,fill,Design|Routing,\
	  $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_1_grt.sdc,\
	  do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb)

# Final database, extraction and the merged GDS, then the seal ring and
# fill in the top cell
gds: route
	$(call flow_stage,finish,Design|Finishing,\
	  $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_DIR)/parasitics.tcl,\
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report,$(FLOW_RESULTS)/6_final.odb)
	$(call flow_timing,6_final,extracted,1)
	$(call flow_command,gds,Design|Finishing,\
	  $(FLOW_RESULTS)/6_final.def $(FLOW_DIR)/seal_fill.py,\
	  $(ORFS) do-gds && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(FLOW_DIR)/seal_fill.py \
	    -rd input=$(FLOW_RESULTS)/6_1_merged.gds -rd output=$(FLOW_RESULTS)/6_final.gds \
	    -rd sealring=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	    -rd def_file=$(FLOW_RESULTS)/6_final.def \
	    > $(FLOW_LOGS)/6_3_seal_fill.log 2>&1,\
	  $(FLOW_RESULTS)/6_final.gds)

# ------------------------------------------------------------------
# Floorplan and scan targets
# ------------------------------------------------------------------

check-floorplan: place
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/check_floorplan.py \
	  --config $(FLOW_CONFIG) --floorplan $(FLOW_RESULTS)/floorplan.json \
	  --placed $(FLOW_RESULTS)/place.json --chains $(FLOW_RESULTS)/scan_chains.json

# The check must reject a settings file with a wrong orientation and a
# chain map with an unbalanced chain.
check-floorplan-fault: place
	$(FLOW_PYTHON) $(FLOW_ROOT)/tests/fault/floorplan_fault.py \
	  --config $(FLOW_CONFIG) --floorplan $(FLOW_RESULTS)/floorplan.json \
	  --placed $(FLOW_RESULTS)/place.json --chains $(FLOW_RESULTS)/scan_chains.json \
	  --work $(FLOW_BUILD)/fault

# Picture of the placed layout and a map of cell density
layout-picture: place
	lefs=$$($(ORFS) print-TECH_LEF print-SC_LEF print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //'); \
	$(FLOW_KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/layout_picture.py \
	  --odb $(FLOW_RESULTS)/3_3_place_gp.odb --facts $(FLOW_RESULTS)/place.json \
	  $$(for lef in $$lefs; do echo --lef $$lef; done) \
	  --picture $(FLOW_BUILD)/$(FLOW_VARIANT)_placed.png --density $(FLOW_BUILD)/$(FLOW_VARIANT)_density.png

# Picture of the routed layout, committed as runs/phenakite_routed.png
routed-picture: gds
	klayout -zz -r $(FLOW_DIR)/routed_picture.py -rd gds=$(FLOW_RESULTS)/6_final.gds \
	  -rd layers=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp \
	  -rd picture=$(FLOW_ROOT)/runs/phenakite_routed.png -rd width=1000

clean-flow:
	rm -rf $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/logs/ihp-sg13g2/phenakite/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/reports/ihp-sg13g2/phenakite/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/objects/ihp-sg13g2/phenakite/$(FLOW_VARIANT) $(FLOW_STAMPS)

# ------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------

# Setup endpoints of the placed database within the margin of failing at
# slow, by the units at their two ends, and the count of hold misses at
# fast. The database is read as it stands, so no stage runs again.
PATH_CLASS_MARGIN ?= 0.3
PATH_CLASS_MODES   = func bist

# Stage database: 3_place (ideal clocks), 4_cts or 5_1_grt (built tree)
PATH_CLASS_STAGE ?= 3_place
path_class_parasitics = $(if $(filter 5_1_grt,$(PATH_CLASS_STAGE)),global_routing,placement)
path_class_propagated = $(if $(filter 3_place,$(PATH_CLASS_STAGE)),0,1)

path_class_run = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/path_classes.tcl \
  RUN_LOG_NAME_STEM=$(PATH_CLASS_STAGE)_path_classes_$(1)_$(2) TIMING_STAGE=$(PATH_CLASS_STAGE) TIMING_MODE=$(1) \
  TIMING_CORNER=$(2) TIMING_SDC="$(call mode_sdc,$(1))" TIMING_PARASITICS=$(path_class_parasitics) \
  TIMING_PROPAGATED=$(path_class_propagated) PATH_CLASS_MARGIN=$(PATH_CLASS_MARGIN) > /dev/null 2>&1

.PHONY: path-classes

path-classes: $(FLOW_RESULTS)/$(PATH_CLASS_STAGE).odb
	rm -f $(FLOW_REPORTS)/$(PATH_CLASS_STAGE)_path_classes*
	pids=""; \
	$(foreach mode,$(PATH_CLASS_MODES),$(foreach corner,slow fast,\
	  $(call path_class_run,$(mode),$(corner)) & pids="$$pids $$!";)) \
	for pid in $$pids; do \
	  wait $$pid || { echo "FAIL path_classes: a timing session ended in error, see $(FLOW_LOGS)"; exit 1; }; \
	done
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/path_classes.py --reports $(FLOW_REPORTS) --stage $(PATH_CLASS_STAGE) \
	  --modes $(PATH_CLASS_MODES) --out $(FLOW_REPORTS)/$(PATH_CLASS_STAGE)_path_classes.rpt

# ------------------------------------------------------------------
# Clock insertion and skew on a global route
# ------------------------------------------------------------------

# One session a clock and corner, with the mode constraints of sign-off.
# A line starts PASS or FAIL against 3.5 ns insertion and 0.6 ns skew.
CLOCK_STAGE ?= 5_1_grt
clock_insertion_run = $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/clock_insertion.tcl \
  RUN_LOG_NAME_STEM=$(CLOCK_STAGE)_clock_$(1)_$(3) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_NAME=$(1) \
  CLOCK_CORNER=$(3) CLOCK_SDC="$(call mode_sdc,$(2))" > /dev/null 2>&1

.PHONY: clock-insertion clock-insertion-fault

clock-insertion: $(FLOW_RESULTS)/$(CLOCK_STAGE).odb
	rm -f $(FLOW_REPORTS)/$(CLOCK_STAGE)_clock_*_*.rpt
	status=0; \
	$(foreach entry,core_clk:func test_clk:shift,$(foreach corner,slow fast,\
	  $(call clock_insertion_run,$(word 1,$(subst :, ,$(entry))),$(word 2,$(subst :, ,$(entry))),$(corner)) || status=1; \
	  cat $(FLOW_REPORTS)/$(CLOCK_STAGE)_clock_$(word 1,$(subst :, ,$(entry)))_$(corner).rpt 2>/dev/null || \
	    { echo "FAIL clock insertion of $(entry) at $(corner): no report, see $(FLOW_LOGS)"; status=1; };)) \
	exit $$status

# A placed database holds no global route, so the measurement must stop
clock-insertion-fault: $(FLOW_RESULTS)/3_place.odb
	@if $(MAKE) --no-print-directory clock-insertion CLOCK_STAGE=3_place > /dev/null 2>&1; then \
	  echo "clock_insertion: passed a database without a global route"; exit 1; fi
	@grep -h "FLW-1150" $(FLOW_LOGS)/3_place_clock_*_slow.log
	@echo "clock_insertion: failed as expected"
