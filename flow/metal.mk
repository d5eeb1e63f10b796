# ------------------------------------------------------------------
# metal.mk      Metal-only change on release 2.0's layout
# ------------------------------------------------------------------

# Release 2.0 is built from its own commit, in an archive of it under
# build/, so its RTL and scripts stay as they were taped out
BASE_COMMIT  := ae115cb35d701c9972059d55ab584cd441c6c366
BASE_ROOT    := $(FLOW_ROOT)/build/release-2.0
BASE_RESULTS ?= $(BASE_ROOT)/build/flow/results/ihp-sg13g2/phenakite/base

# Release 2.0's databases after fill and at the end, as its release runs
# route-19 and route-20 built them
BASE_FILL_SHA1  := acbc6c089d01b44efc0cb6bbf2fe952f43ee2949
BASE_FINAL_SHA1 := 27a15dcef17d13f7319d93c6a8a3f596e10b2600

# Release 2.0's spare map, as its commit holds it, is the change's input
BASE_SPARE_MAP ?= $(FLOW_ROOT)/build/release-2.0.spare_map.csv

METAL_VARIANT := metal
METAL_PLAN    := $(FLOW_ROOT)/eco/release-2.1.csv
METAL_ROUTING := Metal2-Metal4
METAL_MASKS   := Metal1,Via1,Metal2,Via2,Metal3,Via3,Metal4,Via4,Metal5
METAL_LEFS     = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_io.lef \
                 $(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef \
                 $(foreach m,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist,\
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(m).lef)

.PHONY: base-source base base-signoff metal metal-layout metal-xor metal-xor-fault metal-picture

base-source:
	@if [ ! -f $(BASE_ROOT)/.commit ]; then \
	  mkdir -p $(BASE_ROOT) && git -C $(FLOW_ROOT) archive $(BASE_COMMIT) | tar -x -C $(BASE_ROOT) && \
	  cp $(BASE_ROOT)/doc/spare_map.csv $(BASE_SPARE_MAP) && echo $(BASE_COMMIT) > $(BASE_ROOT)/.commit; \
	elif [ "$$(cat $(BASE_ROOT)/.commit)" != "$(BASE_COMMIT)" ]; then \
	  echo "$(BASE_ROOT) holds $$(cat $(BASE_ROOT)/.commit), not $(BASE_COMMIT)"; exit 1; \
	fi

base: base-source
	$(MAKE) -j1 -C $(BASE_ROOT) gds NUM_CORES=$(NUM_CORES) JOBS=$(JOBS)
	echo "$(BASE_FILL_SHA1)  $(BASE_RESULTS)/6_1_fill.odb" | sha1sum -c
	echo "$(BASE_FINAL_SHA1)  $(BASE_RESULTS)/6_final.odb" | sha1sum -c

# Release 2.0's own sign-off, checks and hand-off, in its archive
base-signoff: base
	$(MAKE) -j1 -C $(BASE_ROOT) signoff NUM_CORES=$(NUM_CORES) JOBS=$(JOBS)

# Release 2.1's RTL through the base's synthesis script, for equivalence
metal: base
	$(MAKE) --no-print-directory synth FLOW_VARIANT=$(METAL_VARIANT)
	$(MAKE) --no-print-directory metal-layout FLOW_VARIANT=$(METAL_VARIANT)

# Run with FLOW_VARIANT=metal, as metal does. The pins move in the base's
# final database, the changed nets are routed in a session of their own
# with every other wire held, and their routes are put back.
metal-layout:
	@mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_REPORTS)
	$(call flow_command,metal-edit,Design,\
	  $(BASE_RESULTS)/6_final.odb $(METAL_PLAN) $(BASE_SPARE_MAP) $(FLOW_DIR)/metal_eco_edit.tcl,\
	  METAL_START=$(BASE_RESULTS)/6_final.odb METAL_PLAN=$(METAL_PLAN) METAL_SPARE_MAP=$(BASE_SPARE_MAP) \
	  METAL_NETS=$(FLOW_RESULTS)/metal_nets.txt METAL_EDITED=$(FLOW_RESULTS)/5_9_edited.odb \
	  METAL_EDITED_DEF=$(FLOW_RESULTS)/5_9_edited.def \
	  openroad -no_init -no_splash -exit $(FLOW_DIR)/metal_eco_edit.tcl > $(FLOW_LOGS)/5_9_edit.log 2>&1,\
	  $(FLOW_RESULTS)/5_9_edited.odb)
	$(call flow_command,metal-route,Design,\
	  $(FLOW_RESULTS)/5_9_edited.def $(FLOW_RESULTS)/metal_nets.txt $(BASE_RESULTS)/6_final.def \
	  $(FLOW_DIR)/metal_eco_route.py,\
	  rm -f $(FLOW_RESULTS)/metal_neighbours.txt $(FLOW_RESULTS)/metal_routed_nets.txt $(FLOW_LOGS)/5_9_route.log; \
	  for round in 1 2 3; do \
	    METAL_LEFS="$(METAL_LEFS)" METAL_EDITED_DEF=$(FLOW_RESULTS)/5_9_edited.def \
	    METAL_START_DEF=$(BASE_RESULTS)/6_final.def METAL_MASKS=$(METAL_MASKS) \
	    METAL_NETS=$(FLOW_RESULTS)/metal_nets.txt METAL_NEIGHBOURS=$(FLOW_RESULTS)/metal_neighbours.txt \
	    METAL_ROUTED_NETS=$(FLOW_RESULTS)/metal_routed_nets.txt METAL_LAYERS=$(METAL_ROUTING) \
	    METAL_DRC=$(FLOW_REPORTS)/5_9_route_drc.rpt METAL_ROUTED_DEF=$(FLOW_RESULTS)/5_9_routed.def \
	    NUM_CORES=$(NUM_CORES) \
	    openroad -python -no_splash -exit $(FLOW_DIR)/metal_eco_route.py >> $(FLOW_LOGS)/5_9_route.log 2>&1 || exit 1; \
	    [ -f $(FLOW_RESULTS)/metal_routed_nets.txt ] && break; \
	  done; \
	  grep -E "^(held|routed in|[0-9]+ violations|[0-9]+ nets over)" $(FLOW_LOGS)/5_9_route.log; \
	  [ -f $(FLOW_RESULTS)/metal_routed_nets.txt ] || { echo "metal-route: violations left after three rounds"; exit 1; },\
	  $(FLOW_RESULTS)/5_9_routed.def)
	$(call flow_command,metal-splice,Design,\
	  $(FLOW_RESULTS)/5_9_edited.odb $(FLOW_RESULTS)/5_9_routed.def $(FLOW_DIR)/metal_eco_splice.py,\
	  METAL_EDITED=$(FLOW_RESULTS)/5_9_edited.odb METAL_NETS=$(FLOW_RESULTS)/metal_nets.txt \
	  METAL_ROUTED_NETS=$(FLOW_RESULTS)/metal_routed_nets.txt METAL_ROUTED_DEF=$(FLOW_RESULTS)/5_9_routed.def METAL_SPLICED=$(FLOW_RESULTS)/6_1_fill.odb \
	  openroad -python -no_splash -exit $(FLOW_DIR)/metal_eco_splice.py > $(FLOW_LOGS)/5_9_splice.log 2>&1,\
	  $(FLOW_RESULTS)/6_1_fill.odb)
	cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/6_1_fill.sdc
	cp $(BASE_RESULTS)/6_final.sdc $(FLOW_RESULTS)/5_route.sdc
	cp $(BASE_RESULTS)/scan_chains.json $(BASE_RESULTS)/floorplan.json $(BASE_RESULTS)/place.json $(FLOW_RESULTS)/
	$(call flow_stage,finish,Design|Finishing,\
	  $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_DIR)/parasitics.tcl,\
	  do-6_final.sdc do-6_report,$(FLOW_RESULTS)/6_final.odb)
	$(call flow_timing,6_final,extracted,1)
	$(call flow_command,gds,Design|Finishing,\
	  $(FLOW_RESULTS)/6_final.def $(BASE_RESULTS)/6_final.gds $(FLOW_DIR)/seal_fill.py,\
	  $(ORFS) do-gds && \
	  PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(FLOW_DIR)/seal_fill.py \
	    -rd input=$(FLOW_RESULTS)/6_1_merged.gds -rd output=$(FLOW_RESULTS)/6_final.gds \
	    -rd sealring=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	    -rd def_file=$(FLOW_RESULTS)/6_final.def \
	    -rd fill_layers=$(METAL_MASKS) -rd base_gds=$(BASE_RESULTS)/6_final.gds \
	    > $(FLOW_LOGS)/6_3_seal_fill.log 2>&1,\
	  $(FLOW_RESULTS)/6_final.gds)

# Layer-by-layer comparison with release 2.0's GDS; only the planned
# masks may differ
metal-xor:
	$(FLOW_KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/gds_xor.py --old $(BASE_RESULTS)/6_final.gds \
	  --new $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(METAL_VARIANT)/6_final.gds \
	  --allowed $(METAL_MASKS) --out $(FLOW_ROOT)/build/metal_masks.rst

# The comparison must fail when a changed mask is not allowed
metal-xor-fault:
	if $(FLOW_KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/gds_xor.py --old $(BASE_RESULTS)/6_final.gds \
	     --new $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(METAL_VARIANT)/6_final.gds \
	     --allowed Metal1 --out $(FLOW_ROOT)/build/metal_masks_fault.rst > $(FLOW_ROOT)/build/metal_masks_fault.log 2>&1; then \
	  echo "gds_xor: passed with only Metal1 allowed"; exit 1; \
	fi
	grep -q "^FAIL gds_xor: .*outside --allowed Metal1: .*Metal2" $(FLOW_ROOT)/build/metal_masks_fault.log
	@echo "gds_xor: failed as expected with only Metal1 allowed, naming Metal2"

# Map of the shapes that the change adds and removes, committed as
# runs/phenakite_metal_change.png
metal-picture:
	$(FLOW_KLAYOUT_PYTHON) $(FLOW_ROOT)/scripts/change_picture.py --old $(BASE_RESULTS)/6_final.gds \
	  --new $(FLOW_BUILD)/results/ihp-sg13g2/phenakite/$(METAL_VARIANT)/6_final.gds \
	  --picture $(FLOW_ROOT)/runs/phenakite_metal_change.png
