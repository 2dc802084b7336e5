GATE_NETLIST ?= build/noc_slice/final.v
GATE_BUILD ?= build/gatesim
GATE_JOBS ?= 3

GATE_MODELS := tb/gate/ICGx1_ASAP7_75t_R.v tb/gate/ICGx1_ASAP7_75t_L.v tb/models/fakeregfile_128x64.sv
GATE_BENCH := tb/gate/noc_gate_dut.sv

# Verilator spends minutes on a full netlist, so the C++ is built at -O1.
GATE_VERILATOR := verilator --binary --timing -j $(GATE_JOBS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1"

# Runs one step with its log and wall time, and shows the log's tail on failure.
define gate_run
	@echo "$(1)"
	@start=$$(date +%s); \
	  $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(basename $(3)).time
endef

# cell models from the kit's Liberty
$(GATE_BUILD)/cells.v: $(GATE_NETLIST) tb/gate/cell_models.py tb/gate/netlist.py $(GATE_MODELS)
	@mkdir -p $(@D)
	$(call gate_run,cell models,python3 -B tb/gate/cell_models.py $(GATE_NETLIST) $@ $(GATE_MODELS),$(GATE_BUILD)/cells.log)

# the netlist under test and its broken copies
$(GATE_BUILD)/good/netlist.v: $(GATE_NETLIST)
	@mkdir -p $(@D)
	ln -sf $(abspath $(GATE_NETLIST)) $@

$(GATE_BUILD)/scan_break/netlist.v: $(GATE_NETLIST) tests/cases/scan_break.tcl
	@mkdir -p $(@D)
	$(call gate_run,scan break,env SCAN_BREAK_NETLIST=$(GATE_NETLIST) SCAN_BREAK_OUTPUT=$@ openroad -no_init -exit tests/cases/scan_break.tcl,$(@D)/scan_break.log)
	@grep '^scan_break' $(@D)/scan_break.log

$(GATE_BUILD)/reset_cut/netlist.v: $(GATE_NETLIST) tests/cases/reset_cut.py tb/gate/netlist.py
	@mkdir -p $(@D)
	$(call gate_run,reset cut,python3 -B tests/cases/reset_cut.py $(GATE_NETLIST) $@,$(@D)/reset_cut.log)

# scan flush
$(GATE_BUILD)/%/chains.txt: $(GATE_BUILD)/%/netlist.v tb/gate/trace_chains.py tb/gate/netlist.py
	$(call gate_run,chain trace $*,python3 -B tb/gate/trace_chains.py $< $@,$(@D)/trace.log)

$(GATE_BUILD)/%/noc_scan_tb: $(GATE_BUILD)/%/netlist.v $(GATE_BUILD)/cells.v $(GATE_MODELS) $(GATE_BENCH) \
    tb/gate/noc_scan_tb.sv
	$(call gate_run,verilator $*,$(GATE_VERILATOR) --top-module noc_scan_tb -Mdir $(@D)/scan_obj -o ../noc_scan_tb $(GATE_BUILD)/cells.v $(GATE_MODELS) $< $(GATE_BENCH) tb/gate/noc_scan_tb.sv,$(@D)/scan_build.log)

scan-sim: $(GATE_BUILD)/good/noc_scan_tb $(GATE_BUILD)/good/chains.txt
	$(call gate_run,scan flush,$< +chains=$(GATE_BUILD)/good/chains.txt,$(GATE_BUILD)/good/scan.log)
	@grep -E '^(chain|SCAN|[0-9]+ flops)' $(GATE_BUILD)/good/scan.log
	@grep -q '^SCAN PASS' $(GATE_BUILD)/good/scan.log

scan-sim-bad: $(GATE_BUILD)/scan_break/noc_scan_tb $(GATE_BUILD)/scan_break/chains.txt
	$(call gate_run,scan flush on a broken chain,$< +chains=$(GATE_BUILD)/scan_break/chains.txt,$(GATE_BUILD)/scan_break/scan.log)
	@grep -E '^(chain|SCAN|[0-9]+ flops)' $(GATE_BUILD)/scan_break/scan.log
	@if ! grep -q '^SCAN FAIL' $(GATE_BUILD)/scan_break/scan.log; then \
	  echo "scan flush passed a broken chain"; exit 1; fi

# reset with four-state values
$(GATE_BUILD)/%/noc_reset_x_tb.vvp: $(GATE_BUILD)/%/netlist.v $(GATE_BUILD)/cells.v $(GATE_MODELS) $(GATE_BENCH) \
    tb/gate/noc_reset_x_tb.sv
	@echo "+timescale+1ns/1ps" > $(@D)/iverilog.cmd
	$(call gate_run,iverilog $*,iverilog -g2012 -c $(@D)/iverilog.cmd -s noc_reset_x_tb -o $@ $(GATE_BUILD)/cells.v $(GATE_MODELS) $< $(GATE_BENCH) tb/gate/noc_reset_x_tb.sv,$(@D)/reset_build.log)

reset-sim: $(GATE_BUILD)/good/noc_reset_x_tb.vvp
	$(call gate_run,reset,vvp -n $<,$(GATE_BUILD)/good/reset.log)
	@grep -A20 -E '^(RESETX|[0-9]+ data)' $(GATE_BUILD)/good/reset.log | grep -v finish
	@grep -q '^RESETX PASS' $(GATE_BUILD)/good/reset.log

reset-sim-bad: $(GATE_BUILD)/reset_cut/noc_reset_x_tb.vvp
	$(call gate_run,reset with a cut reset,vvp -n $<,$(GATE_BUILD)/reset_cut/reset.log)
	@grep -A20 -E '^(RESETX|[0-9]+ data)' $(GATE_BUILD)/reset_cut/reset.log | grep -v finish
	@if ! grep -q '^RESETX FAIL' $(GATE_BUILD)/reset_cut/reset.log; then \
	  echo "reset check passed a flop without reset"; exit 1; fi

.PRECIOUS: $(GATE_BUILD)/%/chains.txt $(GATE_BUILD)/%/noc_scan_tb $(GATE_BUILD)/%/noc_reset_x_tb.vvp
.PHONY: scan-sim scan-sim-bad reset-sim reset-sim-bad
