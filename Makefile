SIGNOFF_CONFIG := signoff/noc_slice.toml
SIGNOFF_JOBS ?= 8

# the hand-off views of both revisions, base first
all: views
	$(MAKE) --no-print-directory final-views

include flow/flow.mk
include flow/final.mk
include scripts/checks.mk
include tb/gate/gate.mk

# bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

# bench, coverage and mutants on the RTL
verify:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/verify

# constraints and taps on the placed database
early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

# CI places the block in a build folder of its own with flow/global_place_ci.tcl, beside the RTL checks. The RTL
# checks take 14 jobs while synthesis runs on one thread.
CI_THREADS := 15
CI_VERIFY_JOBS := 14
CI_FLOW := FLOW_BUILD=build/ci/$(FLOW_DESIGN) GLOBAL_PLACE_SCRIPT=flow/global_place_ci.tcl \
  GLOBAL_PLACE_THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS)

ci:
	$(MAKE) -j 4 ci-verify ci-placed

ci-verify:
	$(MAKE) verify SIGNOFF_JOBS=$(CI_VERIFY_JOBS)

ci-placed:
	$(MAKE) $(CI_FLOW) early check-floorplan check-floorplan-bad

# Everything from a clean checkout to GDS, then the full sign-off run with the project's own checks and their bad
# inputs beside it, one at a time, so that the run's long checks start as soon as the final database exists. The scan
# flush builds the final netlist in Verilator for about 15 minutes, twice.
signoff: finish
	$(MAKE) --no-print-directory -j 2 signoff-run signoff-checks

signoff-run: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/noc_slice

signoff-checks: finish views check-floorplan check-floorplan-bad check-clock check-clock-bad check-cells \
    check-cells-bad scan-sim scan-sim-bad reset-sim reset-sim-bad

# protocol models, outside CI
model:
	$(MAKE) -C model model

# the same for the final revision, with the comparison of both revisions' macros and pins
signoff-final: final-finish final-views final-check-floorplan final-check-floorplan-bad final-check-clock \
    final-check-clock-bad final-check-cells final-check-cells-bad final-scan-sim final-scan-sim-bad final-reset-sim \
    final-reset-sim-bad check-revisions check-revisions-bad
	signoff run $(FINAL_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/noc_slice_final

.PHONY: all bench verify early ci ci-verify ci-placed signoff signoff-run signoff-checks signoff-final model
