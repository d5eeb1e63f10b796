# ------------------------------------------------------------------
# Makefile      Build, test and sign-off targets of the chip
# ------------------------------------------------------------------

SIGNOFF    ?= signoff
CONFIG     := signoff/phenakite.toml
JOBS       ?= 8
PYTHON     ?= python3

.PHONY: all test ci ci-function ci-flow bench mutants coverage model model-test check-floorplan \
        check-floorplan-fault early pinout pinout-only signoff clean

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

# The function checks and the flow run side by side: mutants and coverage
# on 6 cores, the flow on NUM_CORES (8 in CI).
CI_FUNCTION := model-test bench mutants coverage
CI_FLOW     := place early check-floorplan check-floorplan-fault

ci-function:
	$(MAKE) -j1 $(CI_FUNCTION) JOBS=6

ci-flow:
	$(MAKE) -j1 $(CI_FLOW)

ci:
	$(MAKE) -j2 ci-function ci-flow
	@echo "ci: $(words $(CI_FUNCTION) $(CI_FLOW)) passed, 0 failed"
