# ------------------------------------------------------------------
# Makefile      Build, test and sign-off targets of the chip
# ------------------------------------------------------------------

SIGNOFF    ?= signoff
CONFIG     := signoff/phenakite.toml
ECO_CONFIG := signoff/phenakite_eco.toml
JOBS       ?= 8
PYTHON     ?= python3

.PHONY: all test ci ci-function ci-flow bench mutants coverage model model-test check-floorplan \
        check-floorplan-fault early pinout signoff clean eco-bench eco-mutants eco-coverage eco-model-test \
        eco-checks eco-pinout

all: test

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_bench

mutants:
	$(SIGNOFF) run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff_mutants

coverage:
	$(SIGNOFF) run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff_coverage

model-test:
	$(PYTHON) -m model.phenakite_model

# The same checks of release 1.2 on the patched copy of the sources
eco-bench: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_eco_bench

eco-mutants: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only mutants -j $(JOBS) --out build/signoff_eco_mutants

eco-coverage: eco-source
	$(SIGNOFF) run $(ECO_CONFIG) --only coverage -j $(JOBS) --out build/signoff_eco_coverage

eco-model-test: eco-source
	cd build/eco/src && $(PYTHON) -m model.phenakite_model

# Murphi models; run outside CI
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	$(MAKE) -C murphi

# ------------------------------------------------------------------
# Physical flow
# ------------------------------------------------------------------

-include flow/flow.mk
include flow/eco.mk
include mk/checks.mk
include mk/views.mk
include mk/power.mk

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

# Pinout and chain map, generated from the placed design
pinout: place
	$(PYTHON) scripts/gen_pinout.py --floorplan build/flow/results/ihp-sg13g2/phenakite/base/floorplan.json \
	  --chains build/flow/scan_chains.json --output doc/pinout.rst

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/placed.odb -j $(JOBS) --out build/signoff_early

test: ci

# Pinout and chain map of release 1.2, from the ECO's database
eco-pinout:
	$(PYTHON) scripts/gen_pinout.py --floorplan build/flow/results/ihp-sg13g2/phenakite/eco/floorplan.json \
	  --chains build/flow/results/ihp-sg13g2/phenakite/eco/scan_chains.json --output build/views/pinout.rst

# The project's checks on the ECO's database and the patched RTL
eco-checks:
	$(MAKE) --no-print-directory checks check-faults FLOW_VARIANT=eco CHECK_RTL=build/eco/src/rtl \
	  CHECK_WORK=build/checks_eco

# Release 1.1's layout and the ECO of release 1.2 on it, from a clean
# checkout, the sign-off of both and the project's checks on both; the
# hand-off views are release 1.2's. The layouts take about three hours.
signoff: eco
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(JOBS) --record --out build/signoff_full || status=1; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(JOBS) --record --out build/signoff_eco || status=1; \
	$(MAKE) checks check-faults || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) views-only FLOW_VARIANT=eco VIEWS_SIGNOFF=build/signoff_eco || status=1; \
	$(MAKE) eco-pinout || status=1; \
	$(MAKE) mode-reports FLOW_VARIANT=eco VIEWS_SIGNOFF=build/signoff_eco || status=1; \
	exit $$status

# The function checks and the flow run side by side: mutants and coverage
# on 6 cores, the flow on NUM_CORES (8 in CI).
CI_FUNCTION := model-test bench mutants coverage eco-model-test eco-bench eco-mutants eco-coverage
CI_FLOW     := place early check-floorplan check-floorplan-fault

ci-function:
	$(MAKE) -j1 $(CI_FUNCTION) JOBS=6

ci-flow:
	$(MAKE) -j1 $(CI_FLOW)

ci:
	$(MAKE) -j2 ci-function ci-flow
	@echo "ci: $(words $(CI_FUNCTION) $(CI_FLOW)) passed, 0 failed"
