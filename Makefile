# ------------------------------------------------------------------
# Makefile      Build, test and sign-off targets of the chip
# ------------------------------------------------------------------

SIGNOFF    ?= signoff
CONFIG     := signoff/phenakite.toml
JOBS       ?= 8
PYTHON     ?= python3

# Python reads text as UTF-8 whatever the locale: a build with no locale
# set (an empty environment) read the kit's seal ring script as ASCII and
# stopped at its first non-ASCII byte
export PYTHONUTF8 := 1

.PHONY: all test ci ci-function ci-flow bench bench-133 bench-150 mutants coverage model model-test check-floorplan \
        check-floorplan-fault early pinout pinout-only signoff clean

all: test

# ------------------------------------------------------------------
# Function
# ------------------------------------------------------------------

# Bench at both speed grades (7.5 ns and 6.666 ns)
bench: bench-133 bench-150

bench-133:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff_bench_133

bench-150:
	$(SIGNOFF) run signoff/phenakite_150.toml --only lock,design,bench -j $(JOBS) --out build/signoff_bench_150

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

# Pinout and chain map, generated from the placed design
pinout: place
	$(MAKE) --no-print-directory pinout-only

pinout-only:
	$(PYTHON) scripts/gen_pinout.py --floorplan build/flow/results/ihp-sg13g2/phenakite/base/floorplan.json \
	  --chains build/flow/results/ihp-sg13g2/phenakite/base/scan_chains.json --output doc/pinout.rst

early: place
	$(SIGNOFF) run $(CONFIG) --early build/flow/placed.odb -j $(JOBS) --out build/signoff_early

# Release 3.0: the current RTL laid out at the 150 MHz grade's
# constraints, and that one layout judged at both grades, with the
# project's checks and the hand-off. The two sign-offs and the checks run
# side by side, each sign-off on SIGNOFF_JOBS threads; their logs are
# printed when all three have ended. Release 2.1, the released design, is
# built by make signoff in a checkout of its own commit.
SIGNOFF_JOBS ?= 5

signoff:
	$(MAKE) --no-print-directory gds SPEED_GRADE=150
	mkdir -p build/logs
	status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --record --out build/signoff_full > build/logs/signoff_full.log 2>&1 & full=$$!; \
	$(SIGNOFF) run signoff/phenakite_150.toml -j $(SIGNOFF_JOBS) --record --out build/signoff_150 > build/logs/signoff_150.log 2>&1 & grade=$$!; \
	$(MAKE) -k checks check-faults SPEED_GRADE=150 > build/logs/checks.log 2>&1 & checks=$$!; \
	wait $$full || status=1; \
	wait $$grade || status=1; \
	wait $$checks || status=1; \
	cat build/logs/signoff_full.log build/logs/signoff_150.log; \
	tail -n 60 build/logs/checks.log; \
	$(MAKE) views-only SPEED_GRADE=150 VIEWS_SIGNOFF=build/signoff_150 || status=1; \
	$(MAKE) pinout-only || status=1; \
	$(MAKE) spare-map || status=1; \
	$(MAKE) mode-reports SPEED_GRADE=150 VIEWS_SIGNOFF=build/signoff_150 || status=1; \
	exit $$status

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

test: ci

# The function checks and the flow run side by side: mutants and coverage
# on 6 cores, the flow on NUM_CORES (8 in CI)
CI_FUNCTION := model-test bench mutants coverage check-read-enable check-fault-read-enable
CI_FLOW     := place early check-floorplan check-floorplan-fault path-classes path-classes-fault \
               check-scan-enable check-fault-scan-enable check-fault-wide-space

ci-function:
	$(MAKE) -j1 $(CI_FUNCTION) JOBS=6

# The flow places at the 150 MHz grade's constraints, as release 3.0 does.
# The path classes take every endpoint within 1 ns, so that the failure
# demonstration always has one to damage. The scan enable check reads the
# placed database.
ci-flow:
	$(MAKE) -j1 $(CI_FLOW) SPEED_GRADE=150 PATH_CLASS_MARGIN=1.0 CHECK_DATABASE=$(FLOW_RESULTS)/3_place.odb

ci:
	$(MAKE) -j2 ci-function ci-flow
	@echo "ci: $(words $(CI_FUNCTION) $(CI_FLOW)) passed, 0 failed"
