SIGNOFF_CONFIG := signoff/noc_slice.toml
SIGNOFF_JOBS ?= 8

all: place

include flow/flow.mk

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

# protocol models, outside CI
model:
	$(MAKE) -C model model

.PHONY: all bench verify early ci model
