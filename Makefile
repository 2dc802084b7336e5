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

# CI checks both revisions. The RTL checks of each take 7 jobs while both syntheses run on a thread each. The base is
# then placed in a build folder of its own with flow/global_place_ci.tcl and held to its floorplan, scan and reset
# path checks, and the final revision's constraints are checked on its netlist beside it.
CI_THREADS := 15
CI_VERIFY_JOBS := 7
CI_FLOW := FLOW_BUILD=build/ci/$(FLOW_DESIGN) GLOBAL_PLACE_SCRIPT=flow/global_place_ci.tcl \
  GLOBAL_PLACE_THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS)
CI_FINAL_BUILD := build/ci/noc_slice_final

ci:
	$(MAKE) -k -j 4 ci-verify ci-final-verify ci-synth ci-final-synth
	$(MAKE) -k -j 2 ci-placed ci-final-early

ci-verify:
	$(MAKE) verify SIGNOFF_JOBS=$(CI_VERIFY_JOBS)

ci-final-verify: final-source
	$(MAKE) final-verify SIGNOFF_JOBS=$(CI_VERIFY_JOBS)

ci-synth:
	$(MAKE) $(CI_FLOW) build/ci/$(FLOW_DESIGN)/synth.v

ci-final-synth: final-source
	$(FINAL_MAKE) FLOW_BUILD=$(CI_FINAL_BUILD) $(CI_FINAL_BUILD)/synth.v

ci-placed:
	$(MAKE) $(CI_FLOW) early check-floorplan check-floorplan-bad
	$(MAKE) $(CI_FLOW) check-reset-paths check-reset-paths-bad CHECK_CORNERS=ss

ci-final-early: final-source
	signoff run $(FINAL_CONFIG) -j 4 --early $(CI_FINAL_BUILD)/synth.v --out build/signoff/final_early

# Everything from a clean checkout to GDS, then the full sign-off run with the project's own checks and their bad
# inputs beside it, one at a time, so that the run's long checks start as soon as the final database exists. The scan
# flush builds the final netlist in Verilator for about 15 minutes, twice.
signoff: finish
	$(MAKE) --no-print-directory -j 2 signoff-run signoff-checks

signoff-run: finish
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/noc_slice

signoff-checks: finish views check-floorplan check-floorplan-bad check-clock check-clock-bad check-cells \
    check-cells-bad scan-sim scan-sim-bad reset-sim reset-sim-bad signoff-reset-paths

# the reset paths on the routed database and its extraction
signoff-reset-paths: finish $(FLOW_BUILD)/final.spef
	$(MAKE) --no-print-directory check-reset-paths check-reset-paths-bad RESET_DB=$(FLOW_BUILD)/final.odb \
	  RESET_SPEF=$(FLOW_BUILD)/final.spef

# protocol models, outside CI
model:
	$(MAKE) -C model model

# the same for the final revision, with the comparison of both revisions' macros and pins
signoff-final: final-finish final-views final-check-floorplan final-check-floorplan-bad final-check-clock \
    final-check-clock-bad final-check-cells final-check-cells-bad final-scan-sim final-scan-sim-bad final-reset-sim \
    final-reset-sim-bad final-signoff-reset-paths check-revisions check-revisions-bad
	signoff run $(FINAL_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/noc_slice_final

PHONY_CI := ci ci-verify ci-final-verify ci-synth ci-final-synth ci-placed ci-final-early
.PHONY: all bench verify early $(PHONY_CI) signoff signoff-run signoff-checks signoff-reset-paths signoff-final model
