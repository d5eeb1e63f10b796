# ------------------------------------------------------------------
# flow.mk      Make targets of the physical flow
# ------------------------------------------------------------------

FLOW_DIR     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
FLOW_ROOT    := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD   ?= $(FLOW_ROOT)/build/flow
FLOW_VARIANT ?= base
FLOW_RTL     ?= $(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv))
FLOW_SDC     ?= $(FLOW_ROOT)/constraints/flow.sdc
FLOW_CONFIG  := $(FLOW_ROOT)/flow/config.mk
FLOW_PYTHON  ?= python3
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
NUM_CORES    ?= 8

FLOW_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_BUILD)/reports/ihp-sg13g2/phenakite/$(FLOW_VARIANT)
FLOW_LOGS    := $(FLOW_BUILD)/logs/ihp-sg13g2/phenakite/$(FLOW_VARIANT)
FLOW_STAMPS  := $(FLOW_BUILD)/stamps/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD) \
       FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
       VERILOG_FILES="$(FLOW_RTL)" SDC_FILE=$(FLOW_SDC)

# ------------------------------------------------------------------
# Stage keys
# ------------------------------------------------------------------

# A stage runs again only when the hash of its inputs changes: the
# netlist or database of the stage before, its Tcl files, and the
# sections of config.mk that it reads.
flow_section = awk -v want='^($(1))$$' \
  'prev ~ /^\# -+$$/ && /^\# / { keep = (substr($$0, 3) ~ want) } { prev = $$0 } keep' $(FLOW_CONFIG)

flow_key = { $(call flow_section,$(1)); \
  for file in $(2); do echo "$$file"; cat "$$file" || echo missing; done; } | sha256sum | cut -c1-16

# $(1) stage, $(2) config sections, $(3) input files, $(4) ORFS steps, $(5) result
define flow_stage
	@mkdir -p $(FLOW_STAMPS) $(FLOW_LOGS)
	@key=$$($(call flow_key,$(2),$(3))); \
	if [ -f $(5) ] && [ "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged ($$key)"; \
	else \
	  rm -f $(FLOW_STAMPS)/$(1); \
	  start=$$(date +%s); \
	  $(ORFS) $(4) || exit 1; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/stage_times.txt; \
	  echo "$$key" > $(FLOW_STAMPS)/$(1); \
	fi
endef

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

.PHONY: synth floorplan place check-floorplan check-floorplan-fault \
        layout-picture clean-flow

FLOW_CHECKS = $(FLOW_SDC) $(FLOW_DIR)/setup.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/checks.tcl

synth:
	$(call flow_stage,synth,Design|Synthesis,$(FLOW_RTL) $(FLOW_SDC),\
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

# Global placement ends with the scan stitching; the checks fail on an
# unconstrained endpoint, an unmatched SDC name, an illegal macro or
# placement, and an unconnected supply.
place: floorplan
	$(call flow_stage,place,Design|Placement,\
	  $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc \
	  $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl place.tcl),\
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb)
	$(call flow_stage,place-checks,Design,$(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_CHECKS),\
	  run RUN_SCRIPT=$(FLOW_DIR)/checks.tcl RUN_LOG_NAME_STEM=3_9_checks FLOW_CHECK_STAGE=place,\
	  $(FLOW_RESULTS)/place.json)
	cp $(FLOW_RESULTS)/3_3_place_gp.odb $(FLOW_BUILD)/placed.odb
	cp $(FLOW_RESULTS)/scan_chains.json $(FLOW_BUILD)/scan_chains.json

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

clean-flow:
	rm -rf $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/logs/ihp-sg13g2/phenakite/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/reports/ihp-sg13g2/phenakite/$(FLOW_VARIANT) \
	  $(FLOW_BUILD)/objects/ihp-sg13g2/phenakite/$(FLOW_VARIANT) $(FLOW_STAMPS)
