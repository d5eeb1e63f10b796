# ------------------------------------------------------------------
# power.mk      Power records from sign-off and trial stages
# ------------------------------------------------------------------

POWER_SIGNOFF ?= build/signoff_full
POWER_RUN     ?= signoff-09
POWER_RECORD  ?= build/power.rst
POWER_TITLE   ?= Power at the workload
POWER_PREAMBLE ?=

.PHONY: power-record power-record-fault trial-power

# Groups from the power check's figures, units from its instance table
power-record:
	$(PYTHON) scripts/power_breakdown.py --signoff $(POWER_SIGNOFF) \
	  --netlist $(POWER_SIGNOFF)/layout/final.pg.v --run "$(POWER_RUN)" \
	  --title "$(POWER_TITLE)" $(if $(POWER_PREAMBLE),--preamble $(POWER_PREAMBLE)) --output $(POWER_RECORD)

# A table with a field that is not a number must stop the record
power-record-fault:
	mkdir -p build/fault_power
	head -50 build/trial/$(TRIAL_NAME)/instances.tsv > build/fault_power/instances.tsv
	printf 'u_cut\tsg13g2_buf_1\tnot_a_number\t0\t0\t0\n' >> build/fault_power/instances.tsv
	! $(PYTHON) scripts/power_breakdown.py --trial build/fault_power/instances.tsv \
	  --netlist build/trial/$(TRIAL_NAME)/signoff/layout/final.pg.v --run fault --output build/fault_power/power.rst

# Estimate of an unrouted stage, e.g. TRIAL_STAGE=4_cts TRIAL_NAME=cts
TRIAL_STAGE ?= 4_cts
TRIAL_NAME  ?= $(TRIAL_STAGE)
trial-power:
	JOBS=$(JOBS) scripts/trial_power.sh $(FLOW_RESULTS)/$(TRIAL_STAGE).odb $(FLOW_RESULTS)/1_2_yosys.v \
	  build/trial/$(TRIAL_NAME) "$(TRIAL_NAME)"

# ------------------------------------------------------------------
# Extra-rule decks
# ------------------------------------------------------------------

# The kit's extra rules run flat on one thread and take hours on this
# die, so they run apart from the whole sign-off, with more patience.
EXTRA_PATIENCE ?= 12
EXTRA_CONFIG   ?= phenakite
EXTRA_OUT      ?= build/signoff_extra

.PHONY: extra-rules
extra-rules:
	mkdir -p build/extra_rules
	sed -e 's/^extra_rules = false/extra_rules = true/' signoff/phenakite.common.toml \
	    > build/extra_rules/phenakite.common.toml
	sed -e 's|signoff/phenakite.common.toml|build/extra_rules/phenakite.common.toml|' \
	    -e 's/^design  = "design.json"/design  = "design.json"\npatience = $(EXTRA_PATIENCE)/' \
	    signoff/$(EXTRA_CONFIG).toml > build/extra_rules/$(EXTRA_CONFIG).toml
	grep -q '^extra_rules = true' build/extra_rules/phenakite.common.toml
	grep -q '^include = .*build/extra_rules/phenakite.common.toml' build/extra_rules/$(EXTRA_CONFIG).toml
	$(SIGNOFF) run build/extra_rules/$(EXTRA_CONFIG).toml --only drc -j 1 --out $(EXTRA_OUT)
