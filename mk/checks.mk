# ------------------------------------------------------------------
# checks.mk      Project checks beside sign-off, and their faults
# ------------------------------------------------------------------

CHECK_PYTHON   ?= $(or $(PYTHON),python3)
CHECK_RESULTS  ?= build/flow/results/ihp-sg13g2/phenakite/$(or $(FLOW_VARIANT),base)
CHECK_DATABASE ?= $(CHECK_RESULTS)/6_final.odb
CHECK_CHAINS   ?= $(CHECK_RESULTS)/scan_chains.json
CHECK_WORK     ?= build/checks
CHECK_FAULTS   := $(CHECK_WORK)/faults
CHECK_SCRIPTS  := scripts
CHECK_RTL      ?= rtl
CHECK_CONFIG   ?= signoff/phenakite$(if $(filter 150,$(SPEED_GRADE)),_150).toml

.PHONY: checks check-scan-shift check-four-state check-hold-share check-chain-balance \
        check-clock-skew check-utilization check-ir-shift check-top-layer check-spares spare-map \
        check-faults check-fault-scan-shift check-fault-four-state check-fault-hold-share \
        check-fault-chain-balance check-fault-clock-skew check-fault-utilization check-fault-ir-shift \
        check-fault-top-layer check-fault-spares check-fault-spare-plan check-fault-missing \
        check-read-enable check-fault-read-enable check-scan-enable check-fault-scan-enable \
        check-wide-space check-fault-wide-space

checks: check-four-state check-utilization check-chain-balance check-scan-shift \
        check-hold-share check-clock-skew check-ir-shift check-top-layer check-spares check-scan-enable \
        check-wide-space

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

check-scan-shift:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift_sim.py --database $(CHECK_DATABASE) --chains $(CHECK_CHAINS) \
	  --work $(CHECK_WORK)/scan_shift

check-four-state:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/four_state_sim.py --rtl $(CHECK_RTL) --work $(CHECK_WORK)/four_state

# White-box bench runs outside sign-off, whose bench may not reach inside
# the design
check-read-enable:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/read_enable_sim.py --rtl $(CHECK_RTL) --work $(CHECK_WORK)/read_enable

check-hold-share:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_share.py --database $(CHECK_DATABASE) --work $(CHECK_WORK)/hold_share

check-chain-balance:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/chain_balance.py --database $(CHECK_DATABASE) --chains $(CHECK_CHAINS) \
	  --work $(CHECK_WORK)/chain_balance

check-clock-skew:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_skew.py --database $(CHECK_DATABASE) --config $(CHECK_CONFIG) \
	  --work $(CHECK_WORK)/clock_skew

# Capture times scan_en to every scan flop and group gate enable
check-scan-enable:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_enable.py --database $(CHECK_DATABASE) --config $(CHECK_CONFIG) \
	  --work $(CHECK_WORK)/scan_enable

check-ir-shift:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_shift.py --database $(CHECK_DATABASE) --work $(CHECK_WORK)/ir_shift

# Stands in for sign-off's routing:top_layer, which counts the ports on
# the bond pads' TopMetal2
check-top-layer:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_top_layer.py --database $(CHECK_DATABASE) --work $(CHECK_WORK)/top_layer

# The kit's rule TM2.bR on the final GDS with shielding off; the kit's
# deck, which sign-off runs, shields and passes lines 2 um apart
CHECK_GDS         ?= $(CHECK_RESULTS)/6_final.gds
CHECK_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-wide-space:
	$(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/wide_space.py --gds $(CHECK_GDS) --work $(CHECK_WORK)/wide_space

# Pin moves of a metal-only change, checked in place of the base
# connections of the cells they name
CHECK_SPARE_PLAN ?=
SPARE_PLAN        = $(if $(CHECK_SPARE_PLAN),--plan $(CHECK_SPARE_PLAN))

check-spares:
	$(CHECK_PYTHON) $(CHECK_SCRIPTS)/spare_check.py --database $(CHECK_DATABASE) --chains $(CHECK_CHAINS) \
	  $(SPARE_PLAN) --map $(CHECK_WORK)/spare_map.csv --work $(CHECK_WORK)/spare_check

# The committed map of the next metal-only release
spare-map: check-spares
	cp $(CHECK_WORK)/spare_map.csv doc/spare_map.csv

# Utilization is measured by the floorplan check on the placed facts;
# only its utilization lines are judged here.
CHECK_FLOORPLAN ?= $(CHECK_RESULTS)/floorplan.json
CHECK_PLACED    ?= $(CHECK_RESULTS)/place.json

define utilization
	@mkdir -p $(dir $(3))
	@$(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_floorplan.py --config flow/config.mk --floorplan $(1) \
	  --placed $(2) --chains $(CHECK_CHAINS) > $(3) 2>&1 || true
	@grep -E '^FAIL inputs|^(PASS|FAIL) utilization' $(3) || echo "FAIL utilization: no figure in $(3)"
	@! grep -q '^FAIL utilization' $(3) && grep -q '^PASS utilization:' $(3)
endef

check-utilization:
	$(call utilization,$(CHECK_FLOORPLAN),$(CHECK_PLACED),$(CHECK_WORK)/utilization.txt)

# ------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------

# Each check runs on a copy of its input damaged here, and must fail
# with the failure named.
check-faults: check-fault-missing check-fault-four-state check-fault-utilization \
              check-fault-chain-balance check-fault-hold-share check-fault-clock-skew \
              check-fault-scan-shift check-fault-ir-shift check-fault-top-layer check-fault-spares \
              check-fault-scan-enable $(if $(CHECK_SPARE_PLAN),check-fault-spare-plan)
	@echo "check-faults: every check failed on its damaged input"

# $(1) name, $(2) expected FAIL line (extended regular expression), $(3) command
define expect_failure
	@mkdir -p $(CHECK_FAULTS)
	@if $(3) > $(CHECK_FAULTS)/$(1).txt 2>&1; then \
	  cat $(CHECK_FAULTS)/$(1).txt; echo "$(1): the check passed a damaged input"; exit 1; fi
	@grep -E '$(2)' $(CHECK_FAULTS)/$(1).txt || \
	  { cat $(CHECK_FAULTS)/$(1).txt; echo "$(1): not the expected failure"; exit 1; }
	@echo "$(1): failed as expected"
endef

DAMAGE := $(CHECK_PYTHON) $(CHECK_SCRIPTS)/damage_copy.py

# The clock skew check resolves the constraints of every mode before it
# opens the database, so with either configuration it must reach the
# missing database.
check-fault-missing:
	$(call expect_failure,missing_scan_shift,^FAIL scan_shift_sim: cannot run: missing input,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift_sim.py --database $(CHECK_FAULTS)/absent.odb --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_four_state,^FAIL four_state_sim: cannot run: no RTL,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/four_state_sim.py --rtl $(CHECK_FAULTS)/absent --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_read_enable,^FAIL read_enable: cannot run: no RTL,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/read_enable_sim.py --rtl $(CHECK_FAULTS)/absent --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_hold_share,^FAIL hold_share: cannot run: missing input,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_share.py --database $(CHECK_FAULTS)/absent.odb --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_chain_balance,^FAIL chain_balance: cannot run: missing input,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/chain_balance.py --chains $(CHECK_FAULTS)/absent.json --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_clock_skew,^FAIL clock_skew: cannot run: missing input \S*/absent\.odb$$,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_skew.py --database $(CHECK_FAULTS)/absent.odb \
	    --config signoff/phenakite.toml --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_clock_skew_150,^FAIL clock_skew: cannot run: missing input \S*/absent\.odb$$,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_skew.py --database $(CHECK_FAULTS)/absent.odb \
	    --config signoff/phenakite_150.toml --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_scan_enable,^FAIL scan_enable: cannot run: missing input,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_enable.py --database $(CHECK_FAULTS)/absent.odb --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_ir_shift,^FAIL ir_shift: cannot run: missing input,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_shift.py --database $(CHECK_FAULTS)/absent.odb --work $(CHECK_FAULTS)/absent)
	$(call expect_failure,missing_spare_check,^FAIL spare_check: cannot run: missing input,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/spare_check.py --database $(CHECK_FAULTS)/absent.odb --chains $(CHECK_CHAINS) \
	    --map $(CHECK_FAULTS)/absent/spare_map.csv --work $(CHECK_FAULTS)/absent)

# Output registers without reset stay unknown after reset
check-fault-four-state:
	$(DAMAGE) drop-reset --rtl $(CHECK_RTL) --out $(CHECK_FAULTS)/rtl
	$(call expect_failure,four_state,^FAIL four_state_sim: func has unknown tx_data,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/four_state_sim.py --rtl $(CHECK_FAULTS)/rtl --work $(CHECK_FAULTS)/four_state)

# Group 3's connection memory macro with A_REN tied high, as mutant 18
# has it. The check must name group 3 alone.
READ_TIED_RTL := $(CHECK_FAULTS)/read_enable_rtl

check-fault-read-enable:
	rm -rf $(READ_TIED_RTL)
	mkdir -p $(CHECK_FAULTS)
	cp -r $(CHECK_RTL) $(READ_TIED_RTL)
	sed -i -e 's/^module conn_memory (/module conn_memory #(parameter bit TIE_READ = 0) (/' \
	  -e 's/^\( *\.A_REN *\)(read_enable)/\1(read_enable | TIE_READ)/' $(READ_TIED_RTL)/conn_memory.sv
	sed -i 's/^\( *\)conn_memory u_conn_memory (/\1conn_memory #(.TIE_READ (g == 3)) u_conn_memory (/' \
	  $(READ_TIED_RTL)/phenakite_core.sv
	@grep -q 'TIE_READ = 0' $(READ_TIED_RTL)/conn_memory.sv && grep -q 'read_enable | TIE_READ' $(READ_TIED_RTL)/conn_memory.sv \
	  && grep -q 'TIE_READ (g == 3)' $(READ_TIED_RTL)/phenakite_core.sv || \
	  { echo "read_enable: the A_REN tie found nothing to change"; exit 1; }
	$(call expect_failure,read_enable,^FAIL read_enable: connection memory A_REN off its read cycles: group 3 high in [0-9]+ cycles [^;]*$$,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/read_enable_sim.py --rtl $(READ_TIED_RTL) --work $(CHECK_FAULTS)/read_enable)

check-fault-utilization:
	$(DAMAGE) utilization --placed $(CHECK_PLACED) --value 60 --out $(CHECK_FAULTS)/place.json
	$(call expect_failure,utilization,^FAIL utilization: 60.00%,\
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-utilization CHECK_PLACED=$(CHECK_FAULTS)/place.json \
	    CHECK_WORK=$(CHECK_FAULTS)/utilization)

# Chain 1 ends 100 flops early
check-fault-chain-balance:
	$(DAMAGE) cut-chain --database $(CHECK_DATABASE) --chains $(CHECK_CHAINS) --chain 1 --drop 100 \
	  --out $(CHECK_FAULTS)/chain_balance/cut.v
	$(call expect_failure,chain_balance,^FAIL chain_balance: chain 1 traced [0-9]+ flops.*over the shortest,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/chain_balance.py --netlist $(CHECK_FAULTS)/chain_balance/cut.v \
	    --chains $(CHECK_CHAINS) --work $(CHECK_FAULTS)/chain_balance)

# 2,000 delay cells ahead of each of macro, scan and functional inputs
check-fault-hold-share:
	$(DAMAGE) hold-cells --database $(CHECK_DATABASE) --out $(CHECK_FAULTS)/hold.odb
	$(call expect_failure,hold_share,^FAIL hold_share: .* hold buffers .* limit under 8%,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/hold_share.py --database $(CHECK_FAULTS)/hold.odb --work $(CHECK_FAULTS)/hold_share)

# Six delay cells ahead of one group 1 register's clock pin. The skew
# must reach 1 ns, above the undamaged layout's, and end at that register.
check-fault-clock-skew:
	$(DAMAGE) late-clock --database $(CHECK_DATABASE) --out $(CHECK_FAULTS)/late_clock.odb
	$(call expect_failure,clock_skew,^FAIL clock_skew: .*core_clk slow skew [1-9][.0-9]* ns over 0.6 ns,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/clock_skew.py --database $(CHECK_FAULTS)/late_clock.odb \
	    --config $(CHECK_CONFIG) --work $(CHECK_FAULTS)/clock_skew)
	@grep -qF "to latest $$(sed -n 's/^DELAYED //p' $(CHECK_FAULTS)/late_clock.odb.damage.log | tr -d '\\')/CLK" \
	  $(CHECK_FAULTS)/clock_skew.txt || { echo "clock_skew: the latest register is not the delayed one"; exit 1; }
	@echo "clock_skew: the delayed register ends the skew"

# The capture list with scan_en held low, in a copy of the configuration.
# No scan enable may be timed then.
SCAN_ENABLE_FAULT := $(CHECK_FAULTS)/scan_enable

check-fault-scan-enable:
	rm -rf $(SCAN_ENABLE_FAULT)
	mkdir -p $(SCAN_ENABLE_FAULT)
	{ cat constraints/capture.sdc; echo 'set_case_analysis 0 [get_ports scan_en]'; } > $(SCAN_ENABLE_FAULT)/capture.sdc
	sed 's|"constraints/capture.sdc"|"$(SCAN_ENABLE_FAULT)/capture.sdc"|' signoff/phenakite.common.toml \
	  > $(SCAN_ENABLE_FAULT)/phenakite.common.toml
	sed 's|signoff/phenakite.common.toml|$(SCAN_ENABLE_FAULT)/phenakite.common.toml|' $(CHECK_CONFIG) \
	  > $(SCAN_ENABLE_FAULT)/config.toml
	@grep -q '"$(SCAN_ENABLE_FAULT)/capture.sdc"' $(SCAN_ENABLE_FAULT)/phenakite.common.toml && \
	  grep -q '"$(SCAN_ENABLE_FAULT)/phenakite.common.toml"' $(SCAN_ENABLE_FAULT)/config.toml || \
	  { echo "scan_enable: the capture list found nothing to change"; exit 1; }
	$(call expect_failure,scan_enable,^FAIL scan_enable: slow setup rise reaches 0 of [0-9]+ enables,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_enable.py --database $(CHECK_DATABASE) \
	    --config $(SCAN_ENABLE_FAULT)/config.toml --work $(SCAN_ENABLE_FAULT)/work)

# Chain 2 loses its last flop
check-fault-scan-shift:
	$(DAMAGE) cut-chain --database $(CHECK_DATABASE) --chains $(CHECK_CHAINS) --chain 2 --drop 1 \
	  --out $(CHECK_FAULTS)/scan_shift/cut.v
	$(call expect_failure,scan_shift,^FAIL scan_shift_sim: chain 2 measured [0-9]+ against [0-9]+,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_shift_sim.py --netlist $(CHECK_FAULTS)/scan_shift/cut.v \
	    --chains $(CHECK_CHAINS) --work $(CHECK_FAULTS)/scan_shift)

# Supply metals fifty times as resistive
check-fault-ir-shift:
	$(DAMAGE) weak-grid --database $(CHECK_DATABASE) --out $(CHECK_FAULTS)/weak_grid.odb
	$(call expect_failure,ir_shift,^FAIL ir_shift: .*drops [0-9.]+% .*over 2%,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/ir_shift.py --database $(CHECK_FAULTS)/weak_grid.odb --work $(CHECK_FAULTS)/ir_shift)

# A TopMetal1 path with its TopVia1 on one core net and a TopMetal2
# special wire on another, then a database that cannot be read
check-fault-top-layer:
	$(DAMAGE) top-wire --database $(CHECK_DATABASE) --out $(CHECK_FAULTS)/top_wire.odb
	$(call expect_failure,top_layer,^FAIL top_layer: .* routed above Metal5; 2 wire segments and 1 vias above Metal5,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_top_layer.py --database $(CHECK_FAULTS)/top_wire.odb --work $(CHECK_FAULTS)/top_layer)
	@echo "not a database" > $(CHECK_FAULTS)/unreadable.odb
	$(call expect_failure,unreadable_top_layer,^FAIL top_layer: cannot run: openroad ended,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/check_top_layer.py --database $(CHECK_FAULTS)/unreadable.odb \
	    --work $(CHECK_FAULTS)/unreadable_top_layer)

# Release 2.1's core ring, two 10 um TopMetal2 lines 2 um apart along
# the core, and a GDS that is absent. Needs no layout.
check-fault-wide-space:
	@mkdir -p $(CHECK_FAULTS)
	$(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/wide_space.py --bad-example $(CHECK_FAULTS)/wide_space.gds
	$(call expect_failure,wide_space,^FAIL wide_space: 1 place under 5 um beside TopMetal2,\
	  $(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/wide_space.py --gds $(CHECK_FAULTS)/wide_space.gds \
	    --work $(CHECK_FAULTS)/wide_space)
	$(call expect_failure,missing_wide_space,^FAIL wide_space: cannot run: missing input,\
	  $(CHECK_KLAYOUT_PYTHON) $(CHECK_SCRIPTS)/wide_space.py --gds $(CHECK_FAULTS)/absent.gds \
	    --work $(CHECK_FAULTS)/absent)

# One spare gate removed, one spare input opened and one spare output
# loaded. The check must name all three.
check-fault-spares:
	$(DAMAGE) spares --database $(CHECK_DATABASE) --out $(CHECK_FAULTS)/spares.odb
	$(call expect_failure,spare_check,^FAIL spare_check: [0-9]+ findings,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/spare_check.py --database $(CHECK_FAULTS)/spares.odb --chains $(CHECK_CHAINS) \
	    $(SPARE_PLAN) --map $(CHECK_FAULTS)/spare_map.csv --work $(CHECK_FAULTS)/spare_check)
	@log=$(CHECK_FAULTS)/spares.odb.damage.log; \
	for finding in "$$(sed -n 's/^REMOVED //p' $$log) is missing" "$$(sed -n 's/^OPENED //p' $$log) has no net" \
	    "$$(sed -n 's/^LOADED \([^ ]*\) .*/\1/p' $$log) drives 1 load"; do \
	  grep -qF "finding: $$finding" $(CHECK_FAULTS)/spare_check.txt || \
	    { echo "spare_check: no finding '$$finding'"; exit 1; }; \
	done
	@echo "spare_check: the removed, opened and loaded spares are all named"

# One planned input of a used spare put back on its tie. The check must
# name that pin and the tie.
check-fault-spare-plan:
	@test -n "$(CHECK_SPARE_PLAN)" || { echo "spare_plan: CHECK_SPARE_PLAN is not set"; exit 1; }
	$(DAMAGE) spare-plan --database $(CHECK_DATABASE) --plan $(CHECK_SPARE_PLAN) --out $(CHECK_FAULTS)/spare_plan.odb
	$(call expect_failure,spare_plan,^FAIL spare_check: [0-9]+ findings?:,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/spare_check.py --database $(CHECK_FAULTS)/spare_plan.odb --chains $(CHECK_CHAINS) \
	    $(SPARE_PLAN) --map $(CHECK_FAULTS)/spare_plan_map.csv --work $(CHECK_FAULTS)/spare_plan)
	@finding="$$(sed -n 's/^MOVED \([^ ]*\) back to \([^ ]*\) .*/\1 is still on \2/p' $(CHECK_FAULTS)/spare_plan.odb.damage.log)"; \
	test -n "$$finding" && grep -qF "finding: $$finding" $(CHECK_FAULTS)/spare_plan.txt || \
	  { echo "spare_plan: no finding '$$finding'"; exit 1; }
	@echo "spare_plan: the pin put back on its tie is named"

# Copies of the placed path reports (make path-classes), one with the
# func report cut short and one with its first core endpoint moved out
# of every unit. The classifier must refuse both.
PATH_CLASS_FAULTS := $(CHECK_FAULTS)/path_classes

.PHONY: path-classes-fault

path-classes-fault:
	rm -rf $(PATH_CLASS_FAULTS)
	mkdir -p $(PATH_CLASS_FAULTS)/cut $(PATH_CLASS_FAULTS)/stray
	cp $(FLOW_REPORTS)/3_place_path_classes_*.json $(FLOW_REPORTS)/3_place_path_classes_*.txt $(PATH_CLASS_FAULTS)/cut
	cp $(FLOW_REPORTS)/3_place_path_classes_*.json $(FLOW_REPORTS)/3_place_path_classes_*.txt $(PATH_CLASS_FAULTS)/stray
	head -c 20000 $(FLOW_REPORTS)/3_place_path_classes_func_slow.json > $(PATH_CLASS_FAULTS)/cut/3_place_path_classes_func_slow.json
	sed -i '0,/"endpoint": "u_core\./s//"endpoint": "u_core.u_stray./' $(PATH_CLASS_FAULTS)/stray/3_place_path_classes_func_slow.json
	@grep -q '"endpoint": "u_core\.u_stray\.' $(PATH_CLASS_FAULTS)/stray/3_place_path_classes_func_slow.json || \
	  { echo "path_classes: no core endpoint to move"; exit 1; }
	$(call expect_failure,path_classes_cut,^FAIL path_classes: cannot read .*_func_slow.json: not a path report,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/path_classes.py --reports $(PATH_CLASS_FAULTS)/cut \
	    --out $(PATH_CLASS_FAULTS)/cut.rpt)
	$(call expect_failure,path_classes_stray,^FAIL path_classes: no unit for endpoint u_core\.u_stray\.,\
	  $(CHECK_PYTHON) $(CHECK_SCRIPTS)/path_classes.py --reports $(PATH_CLASS_FAULTS)/stray \
	    --out $(PATH_CLASS_FAULTS)/stray.rpt)
