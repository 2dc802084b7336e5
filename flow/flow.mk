FLOW_DESIGN := noc_slice
FLOW_BUILD := build/$(FLOW_DESIGN)
# the stage scripts take their build folder from here (the final revision builds in its own)
export FLOW_BUILD_DIR := $(FLOW_BUILD)
FLOW_LOGS := $(FLOW_BUILD)/logs
DESIGN_JSON ?= design.json

# RTL in design.json's order, else the package ahead of the other files
ifneq ($(wildcard $(DESIGN_JSON)),)
DESIGN_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
DESIGN_FILES := rtl/noc_pkg.sv $(filter-out rtl/noc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif
export DESIGN_FILES

FLOW_SETTINGS := flow/common.tcl flow/$(FLOW_DESIGN)/setup.tcl
FLOW_SDC := constraints/$(FLOW_DESIGN)_func.sdc constraints/$(FLOW_DESIGN)_shift.sdc

# Each stage's inputs, the previous stage's output first. A stage runs again only when the content of one of
# them changes: its stamp file is rewritten only then, so file dates alone start nothing.
synth_inputs := $(DESIGN_FILES) flow/synth.tcl flow/canonical_nets.py $(FLOW_SETTINGS)
floorplan_inputs := $(FLOW_BUILD)/synth.v flow/floorplan.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
pdn_inputs := $(FLOW_BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_SETTINGS)
# CI gives its own script and build folder (Makefile)
GLOBAL_PLACE_SCRIPT := flow/global_place.tcl
global_place_inputs := $(FLOW_BUILD)/pdn.odb $(GLOBAL_PLACE_SCRIPT) $(FLOW_SETTINGS) $(FLOW_SDC)
place_inputs := $(FLOW_BUILD)/global_place.odb flow/place.tcl flow/scan.tcl flow/report.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
cts_inputs := $(FLOW_BUILD)/place.odb flow/cts.tcl flow/cts_shift.tcl flow/cts_report.tcl flow/clock_report.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
global_route_inputs := $(FLOW_BUILD)/cts.odb flow/global_route.tcl flow/global_route_hold.tcl flow/global_route_report.tcl \
  flow/noc_slice/repair_settings.tcl $(FLOW_SETTINGS) $(FLOW_SDC)
route_inputs := $(FLOW_BUILD)/global_route.odb flow/route.tcl $(FLOW_SETTINGS)
eco_inputs := $(FLOW_BUILD)/route.odb flow/eco_setup.tcl flow/eco_clock.tcl flow/eco_report.tcl flow/extract.tcl \
  $(FLOW_SETTINGS) $(FLOW_SDC)
# FINISH_FROM=route finishes the routed database without the ECO
FINISH_FROM ?= eco
finish_inputs := $(FLOW_BUILD)/$(FINISH_FROM).odb flow/finish.tcl $(FLOW_SETTINGS)

$(FLOW_BUILD)/%.md5: FORCE
	@mkdir -p $(FLOW_LOGS)
	@md5sum $($*_inputs) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/floorplan.md5: $(FLOW_BUILD)/synth.v
$(FLOW_BUILD)/pdn.md5: $(FLOW_BUILD)/floorplan.odb
$(FLOW_BUILD)/global_place.md5: $(FLOW_BUILD)/pdn.odb
$(FLOW_BUILD)/place.md5: $(FLOW_BUILD)/global_place.odb
$(FLOW_BUILD)/cts.md5: $(FLOW_BUILD)/place.odb
$(FLOW_BUILD)/global_route.md5: $(FLOW_BUILD)/cts.odb
$(FLOW_BUILD)/route.md5: $(FLOW_BUILD)/global_route.odb
$(FLOW_BUILD)/eco.md5: $(FLOW_BUILD)/route.odb
$(FLOW_BUILD)/finish.md5: $(FLOW_BUILD)/$(FINISH_FROM).odb

# Runs one stage with its log and wall time; on failure the log's tail is shown.
define flow_run
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	  $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 40 $(FLOW_LOGS)/$(1).log; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(FLOW_LOGS)/$(1).time
endef

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.md5
	$(call flow_run,synth,yosys -c flow/synth.tcl)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.md5
	$(call flow_run,floorplan,openroad -no_init -exit flow/floorplan.tcl)

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/pdn.md5
	$(call flow_run,pdn,openroad -no_init -exit flow/pdn.tcl)

$(FLOW_BUILD)/global_place.odb: $(FLOW_BUILD)/global_place.md5
	$(call flow_run,global_place,openroad -no_init -exit $(GLOBAL_PLACE_SCRIPT))

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/place.md5
	$(call flow_run,place,openroad -no_init -exit flow/place.tcl)

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.md5
	$(call flow_run,cts,openroad -no_init -exit flow/cts.tcl)
	$(call flow_run,cts_shift,openroad -no_init -exit flow/cts_shift.tcl)
	$(call flow_run,cts_report,openroad -no_init -exit flow/cts_report.tcl)

# global route, timing repair on its estimate in the func mode (flow/global_route.tcl), a second hold repair with the
# fast corner alone (flow/global_route_hold.tcl), then its timing at each corner and mode, one session each
GRT_REPORTS := func:ss func:ff shift:ss shift:ff

$(FLOW_BUILD)/global_route.odb: $(FLOW_BUILD)/global_route.md5
	$(call flow_run,global_route,openroad -no_init -exit flow/global_route.tcl)
	$(call flow_run,global_route_hold,openroad -no_init -exit flow/global_route_hold.tcl)
	@for view in $(GRT_REPORTS); do \
	  MODE=$${view%:*} CORNER=$${view#*:} openroad -no_init -exit flow/global_route_report.tcl \
	    > $(FLOW_LOGS)/route_global_$${view%:*}_$${view#*:}.log 2>&1 & \
	done; wait; cat $(FLOW_LOGS)/route_global_func_*.log $(FLOW_LOGS)/route_global_shift_*.log \
	  | grep "^global route \(func\|shift\) " > $(FLOW_LOGS)/route_global_views.txt; \
	  cat $(FLOW_LOGS)/route_global_views.txt; \
	  test $$(wc -l < $(FLOW_LOGS)/route_global_views.txt) -eq $(words $(GRT_REPORTS))

# The router runs on jemalloc where it is installed (Debian's libjemalloc2). With glibc's allocator its memory grew
# past 36 GB within a fifth of the first pass on 8 threads, and with glibc held to two arenas pin access ran at a
# third of its speed.
ROUTE_ALLOCATOR := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

# ROUTE_PASSES=N stops the router after N passes, ROUTE_THREADS sets its thread count, ROUTE_DEADLINE (see
# flow/route.tcl) stops it between passes and ROUTE_STEPS picks the passes. They are not part of the stage's
# stamp, so a change of them alone starts nothing.

# The router needs about 48 GB (flow/route_memory.sh adds swap where the machine has less).
$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/route.md5
	flow/route_memory.sh
	$(call flow_run,route,env $(if $(ROUTE_ALLOCATOR),LD_PRELOAD=$(ROUTE_ALLOCATOR)) $(if $(ROUTE_PASSES),ROUTE_PASSES=$(ROUTE_PASSES)) $(if $(ROUTE_THREADS),ROUTE_THREADS=$(ROUTE_THREADS)) $(if $(ROUTE_DEADLINE),ROUTE_DEADLINE=$(ROUTE_DEADLINE)) $(if $(ROUTE_STEPS),ROUTE_STEPS="$(ROUTE_STEPS)") openroad -no_init -exit flow/route.tcl)

# repair on the routed database: extraction in a session of its own, then setup and slew by flavour swaps on the
# slow corner alone (flow/eco_setup.tcl), which move no pin and keep every wire and the extraction, then hold at the
# fast corner by flavour swaps in the clock tree (flow/eco_clock.tcl, the same kind of swap), and timing at each
# corner and mode. Closure inserts no cell after routing: timing is repaired on the global route
# (flow/global_route.tcl). The hold ECO that inserts cells on the routed database (flow/eco_slack.tcl, eco.tcl,
# eco_neighbours.tcl, eco_route.tcl and flow/noc_slice/eco_settings.tcl) is not part of the build; the README names
# the commit at which `make eco ECO_HOLD=1` runs it. The ECO's sessions run on glibc's allocator: on jemalloc, a
# session that read r10's routed database crashed in the global router on a power via, and another wrote a database
# whose power wiring had lost a quarter of its DEF lines.
ECO_REPORTS := func:ss func:tt func:ff shift:ss shift:ff

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.md5
	$(call flow_run,extract,env EXTRACT_STAGE=route openroad -no_init -exit flow/extract.tcl)
	$(call flow_run,eco_setup,openroad -no_init -exit flow/eco_setup.tcl)
	$(call flow_run,eco_clock_ss,env ECO_CLOCK_CORNER=ss openroad -no_init -exit flow/eco_clock.tcl)
	$(call flow_run,eco_clock,env ECO_CLOCK_CORNER=ff openroad -no_init -exit flow/eco_clock.tcl)
	cp $(FLOW_BUILD)/eco_clock.odb $(FLOW_BUILD)/eco.odb
	cp $(FLOW_BUILD)/route.spef $(FLOW_BUILD)/eco.spef
	@for view in $(ECO_REPORTS); do \
	  MODE=$${view%:*} CORNER=$${view#*:} openroad -no_init -exit flow/eco_report.tcl \
	    > $(FLOW_LOGS)/eco_$${view%:*}_$${view#*:}.log 2>&1 & \
	done; wait; cat $(FLOW_LOGS)/eco_func_*.log $(FLOW_LOGS)/eco_shift_*.log | grep "^eco \(func\|shift\) " > $(FLOW_LOGS)/eco_views.txt; \
	  cat $(FLOW_LOGS)/eco_views.txt; test $$(wc -l < $(FLOW_LOGS)/eco_views.txt) -eq $(words $(ECO_REPORTS))

$(FLOW_BUILD)/final.odb: $(FLOW_BUILD)/finish.md5
	$(call flow_run,finish,env FINISH_STAGE=$(FINISH_FROM) openroad -no_init -exit flow/finish.tcl)

$(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v $(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.odb

$(FLOW_BUILD)/place.png: $(FLOW_BUILD)/place.odb

# the pictures for the README, in 16 colours to stay small (ImageMagick, outside CI)
doc/$(FLOW_DESIGN)_%.png: $(FLOW_BUILD)/%.png
	convert $< -resize 720x -colors 16 $@

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.odb

# the README's layout picture: macros and standard cells by unit, the routing left out (ImageMagick, outside CI)
$(FLOW_BUILD)/layout.txt: $(FLOW_BUILD)/final.odb flow/picture.tcl
	PICTURE_DB=$< PICTURE_OUT=$@ openroad -no_init -exit flow/picture.tcl

doc/$(FLOW_DESIGN)_layout.png: $(FLOW_BUILD)/layout.txt flow/picture.py
	python3 -B flow/picture.py $< $(FLOW_BUILD)/layout.ppm 740
	convert $(FLOW_BUILD)/layout.ppm -colors 32 $@

synth: $(FLOW_BUILD)/synth.v
floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
global_place: $(FLOW_BUILD)/global_place.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
global_route: $(FLOW_BUILD)/global_route.odb
route: $(FLOW_BUILD)/route.odb
eco: $(FLOW_BUILD)/eco.odb
finish: $(FLOW_BUILD)/final.odb
picture: doc/$(FLOW_DESIGN)_place.png
final_picture: doc/$(FLOW_DESIGN)_final.png
layout_picture: doc/$(FLOW_DESIGN)_layout.png

# floorplan and scan targets of the placed design (its damaged copy is in scripts/checks.mk)
check-floorplan: $(FLOW_BUILD)/place.odb
	openroad -no_init -exit scripts/check_floorplan.tcl

FORCE:
.PHONY: FORCE synth floorplan pdn global_place place cts global_route route eco finish picture final_picture layout_picture check-floorplan
# Hand-off views of the final design: a session for each corner's Liberty model and SPEF, then one for each mode's
# constraints on the typical SPEF, the func one with the abstract and the netlist.
FLOW_VIEWS := $(FLOW_BUILD)/views
VIEW_CORNERS := ss tt ff
VIEW_TYPICAL := tt
VIEW_MODES := func shift
views_inputs := $(FLOW_BUILD)/final.odb flow/views.tcl $(FLOW_SETTINGS) $(FLOW_SDC)

$(FLOW_BUILD)/views.md5: $(FLOW_BUILD)/final.odb

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.lib: $(FLOW_BUILD)/views.md5
	$(call flow_run,views_$*,env CORNER=$* openroad -no_init -exit flow/views.tcl)

$(FLOW_VIEWS)/$(FLOW_DESIGN)_%.sdc: $(FLOW_BUILD)/views.md5 $(FLOW_VIEWS)/$(FLOW_DESIGN)_$(VIEW_TYPICAL).lib
	$(call flow_run,views_$*,env MODE=$* openroad -no_init -exit flow/views.tcl)

views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(FLOW_VIEWS)/$(FLOW_DESIGN)_$(mode).sdc)

.PHONY: views
