CHECK_CORNERS := ss tt ff

# the floorplan check on a damaged copy of the placed design, which must name every fault by the line that the
# damage case lists for it in damaged_faults.txt
check-floorplan-bad: $(FLOW_BUILD)/place.odb
	@mkdir -p $(FLOW_LOGS)
	FLOW_BUILD_DIR=$(FLOW_BUILD) openroad -no_init -exit tests/cases/floorplan_damage.tcl > $(FLOW_LOGS)/floorplan_damage.log 2>&1
	@if FLOW_BUILD_DIR=$(FLOW_BUILD) FLOORPLAN_DB=$(FLOW_BUILD)/damaged.odb openroad -no_init -exit \
	    scripts/check_floorplan.tcl > $(FLOW_LOGS)/floorplan_damaged.log 2>&1; then \
	  echo "check_floorplan passed a damaged floorplan"; exit 1; fi
	@test -s $(FLOW_BUILD)/damaged_faults.txt || { echo "floorplan_damage listed no faults"; exit 1; }
	@missed=0; while IFS= read -r fault; do \
	  grep -qF -- "FAIL $$fault" $(FLOW_LOGS)/floorplan_damaged.log || { echo "check_floorplan missed: $$fault"; missed=1; }; \
	done < $(FLOW_BUILD)/damaged_faults.txt; \
	[ $$missed = 1 ] || echo "check_floorplan named all $$(wc -l < $(FLOW_BUILD)/damaged_faults.txt) faults of the damaged copy"; \
	exit $$missed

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

# clock arrivals by group and the SRAMs' worst paths on the final design, one session for each corner
# GROUPS_SPEF_DIR names a folder of sign-off parasitics (SS.spef, TT.spef, FF.spef). Without it the flow's extraction
# of the final database serves all three corners, as the kit has one set of rules.
clock-groups: $(FLOW_BUILD)/final.odb $(if $(GROUPS_SPEF_DIR),,$(FLOW_BUILD)/final.spef)
	@failed=0; for corner in $(CHECK_CORNERS); do \
	  spef=$(if $(GROUPS_SPEF_DIR),$(GROUPS_SPEF_DIR)/$$(echo $$corner | tr a-z A-Z).spef,$(FLOW_BUILD)/final.spef); \
	  CORNER=$$corner CLOCK_DB=$< SPEF=$$spef openroad -no_init -exit scripts/clock_groups.tcl || failed=1; \
	done; exit $$failed

$(FLOW_BUILD)/final.spef: $(FLOW_BUILD)/final.odb
	@mkdir -p $(FLOW_LOGS)
	$(call flow_run,extract_final,env FLOW_BUILD_DIR=$(FLOW_BUILD) EXTRACT_STAGE=final openroad -no_init -exit flow/extract.tcl)

clock-groups-bad: $(FLOW_BUILD)/final.odb $(if $(GROUPS_SPEF_DIR),,$(FLOW_BUILD)/final.spef)
	@mkdir -p $(FLOW_LOGS)
	FLOW_BUILD_DIR=$(FLOW_BUILD) openroad -no_init -exit tests/cases/clock_groups_damage.tcl > $(FLOW_LOGS)/clock_groups_damage.log 2>&1
	@if CORNER=tt CLOCK_DB=$(FLOW_BUILD)/clock_groups_damaged.odb \
	    SPEF=$(if $(GROUPS_SPEF_DIR),$(GROUPS_SPEF_DIR)/TT.spef,$(FLOW_BUILD)/final.spef) \
	    openroad -no_init -exit scripts/clock_groups.tcl; then \
	  echo "clock_groups reported a design with an unclocked SRAM"; exit 1; fi

.PHONY: check-floorplan-bad check-clock check-clock-bad check-cells check-cells-bad clock-groups clock-groups-bad

# Reset pin assertion to every gated valid and ready pin and to apb_pready, in both modes at every corner, one
# session each. RESET_DB names the database and RESET_SPEF its parasitics; without a SPEF the placement estimate
# is used. The database is not a prerequisite, so that the check never starts a flow stage.
RESET_DB ?= $(FLOW_BUILD)/place.odb
RESET_DAMAGED_DB ?= $(FLOW_BUILD)/reset_paths_damaged.odb
RESET_DAMAGED_PINS := s0_awready s0_wready s0_bvalid s0_arready s0_rvalid

check-reset-paths:
	@failed=0; for mode in func shift; do for corner in $(CHECK_CORNERS); do \
	  MODE=$$mode CORNER=$$corner RESET_DB=$(RESET_DB) $(if $(RESET_SPEF),RESET_SPEF=$(RESET_SPEF)) \
	    openroad -no_init -exit scripts/check_reset_paths.tcl || failed=1; \
	done; done; exit $$failed

check-reset-paths-bad:
	@mkdir -p $(FLOW_LOGS) $(dir $(RESET_DAMAGED_DB))
	RESET_DB=$(RESET_DB) RESET_DAMAGED_DB=$(RESET_DAMAGED_DB) openroad -no_init -exit tests/cases/reset_paths_damage.tcl \
	  > $(FLOW_LOGS)/reset_paths_damage.log 2>&1
	@if MODE=func CORNER=tt RESET_DB=$(RESET_DAMAGED_DB) openroad -no_init -exit scripts/check_reset_paths.tcl \
	    > $(FLOW_LOGS)/reset_paths_damaged.log 2>&1; then \
	  echo "check_reset_paths passed a design whose row 0 gate flops are never cleared"; exit 1; fi
	@for pin in $(RESET_DAMAGED_PINS); do \
	  grep -q "^FAIL func tt: $$pin has no path from noc_rst_n" $(FLOW_LOGS)/reset_paths_damaged.log || \
	    { echo "check_reset_paths did not report $$pin without its path"; exit 1; }; \
	done
	@test $$(grep -c "has no path" $(FLOW_LOGS)/reset_paths_damaged.log) -eq $(words $(RESET_DAMAGED_PINS)) || \
	  { echo "check_reset_paths found other pins without their path"; exit 1; }

.PHONY: check-reset-paths check-reset-paths-bad
