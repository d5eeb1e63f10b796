# ------------------------------------------------------------------
# eco.mk      Functional ECO on the base's routed layout
# ------------------------------------------------------------------

ECO_PATCHES    := $(FLOW_ROOT)/eco
ECO_SOURCE     := $(FLOW_ROOT)/build/eco/src
ECO_VARIANT    := eco
ECO_BASE       := $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/base
ECO_RESULTS    := $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(ECO_VARIANT)

# New registers take an existing leaf of their group within this reach,
# in um, before they share a new leaf buffer. A leaf cluster of the tree
# spans up to 100 um (CTS_CLUSTER_DIAMETER).
ECO_LEAF_REACH := 50

# Registers that a change adds, given with it; any other added or removed
# register stops the ECO. Release 1.2 added u_core.u_status_unit.lost_flag*
# with the patches in eco/ of its commit.
ECO_ADDED ?=

.PHONY: eco eco-source eco-layout

# Patched copy of RTL, model, testbench and cases
eco-source:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/eco_source.py --patches $(ECO_PATCHES) --out $(ECO_SOURCE)

# The base layout, the patched RTL synthesized with the base's script,
# then the ECO on the base's final database
eco: gds eco-source
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(ECO_VARIANT) \
	  FLOW_RTL="$$(ls $(abspath $(ECO_SOURCE))/rtl/*.sv | tr '\n' ' ')"
	$(MAKE) --no-print-directory eco-layout FLOW_VARIANT=$(ECO_VARIANT)

# Run with FLOW_VARIANT=eco, as eco does
eco-layout:
	$(FLOW_PYTHON) $(FLOW_ROOT)/scripts/eco_diff.py --old $(ECO_BASE)/1_2_yosys.v \
	  --new $(FLOW_RESULTS)/1_2_yosys.v --def $(ECO_BASE)/6_final.def --added '$(ECO_ADDED)' --out $(FLOW_RESULTS)/eco_patch.json --tcl $(FLOW_RESULTS)/eco_patch.tcl
	cp $(ECO_BASE)/6_final.odb $(FLOW_RESULTS)/5_9_start.odb
	cp $(ECO_BASE)/6_final.sdc $(FLOW_RESULTS)/5_9_start.sdc
	cp $(ECO_BASE)/floorplan.json $(ECO_BASE)/place.json $(FLOW_RESULTS)/
	$(call flow_command,eco-function,Design|Routed repair,\
	  $(FLOW_RESULTS)/5_9_start.odb $(FLOW_RESULTS)/5_9_start.sdc $(FLOW_RESULTS)/eco_patch.tcl \
	  $(ECO_BASE)/scan_chains.json $(FLOW_SDC) \
	  $(addprefix $(FLOW_DIR)/,setup.tcl scan.tcl clock_balance.tcl eco_function.tcl),\
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_function.tcl RUN_LOG_NAME_STEM=5_9_eco \
	    ECO_PATCH=$(FLOW_RESULTS)/eco_patch.tcl ECO_START_CHAINS=$(ECO_BASE)/scan_chains.json \
	    ECO_LEAF_REACH=$(ECO_LEAF_REACH),\
	  $(FLOW_RESULTS)/6_1_fill.odb)
	cp $(FLOW_RESULTS)/5_9_start.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call flow_stage,finish,Design|Finishing,\
	  $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_DIR)/parasitics.tcl,\
	  do-6_final.sdc do-6_report,$(FLOW_RESULTS)/6_final.odb)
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
