CHECK_CORNERS := ss tt ff

# clock tree targets of the clocked design at every corner, one session each, and the same check seen to fail on
# a damaged copy
check-clock: $(FLOW_BUILD)/cts.odb
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  CORNER=$$corner CLOCK_DB=$< openroad -no_init -exit scripts/check_clock.tcl || failed=1; \
	done; exit $$failed

check-clock-bad: $(FLOW_BUILD)/cts.odb
	@mkdir -p $(FLOW_LOGS)
	FLOW_BUILD_DIR=$(FLOW_BUILD) openroad -no_init -exit tests/cases/clock_damage.tcl > $(FLOW_LOGS)/clock_damage.log 2>&1
	@if CORNER=tt CLOCK_DB=$(FLOW_BUILD)/clock_damaged.odb openroad -no_init -exit scripts/check_clock.tcl; then \
	  echo "check_clock passed a damaged clock tree"; exit 1; fi

# utilization and SLVT share of the final design, and the same check seen to fail on a copy with more SLVT cells
check-cells: $(FLOW_BUILD)/final.odb
	CELLS_DB=$< openroad -no_init -exit scripts/check_cells.tcl

check-cells-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	FLOW_BUILD_DIR=$(FLOW_BUILD) openroad -no_init -exit tests/cases/cells_damage.tcl > $(FLOW_LOGS)/cells_damage.log 2>&1
	@if CELLS_DB=$(FLOW_BUILD)/cells_damaged.odb openroad -no_init -exit scripts/check_cells.tcl; then \
	  echo "check_cells passed a design over the SLVT share"; exit 1; fi

.PHONY: check-clock check-clock-bad check-cells check-cells-bad
