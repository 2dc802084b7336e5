SIGNOFF_CONFIG := signoff/noc_slice.toml
SIGNOFF_JOBS ?= 8

# the hand-off views of the routed block
all: views

include flow/flow.mk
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

ci: verify place early check-floorplan check-floorplan-bad

# Everything from a clean checkout to GDS, the project's own checks with their bad inputs, and the full sign-off
# run. The scan flush builds the final netlist in Verilator for about 15 minutes, twice.
signoff: final views check-floorplan check-floorplan-bad check-clock check-clock-bad check-cells check-cells-bad \
    scan-sim scan-sim-bad reset-sim reset-sim-bad
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out build/signoff/noc_slice

# protocol models, outside CI
model:
	$(MAKE) -C model model

.PHONY: all bench verify early ci signoff model
