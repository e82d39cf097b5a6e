# scan shift simulation of a placed or routed netlist, in the four-state simulator

SCAN_BUILD := build/scan
SCAN_THREADS := 4
SCAN_TIMEOUT := 600
PYTHON ?= python3
PLACED_NETLIST ?= build/flow/egret_cet_placed.v
STD_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# flow.mk's NETLIST is the synthesized netlist, so only a NETLIST given on the
# command line replaces the placed one here
ifeq ($(origin NETLIST),command line)
SCAN_NETLIST ?= $(NETLIST)
else
SCAN_NETLIST ?= $(PLACED_NETLIST)
endif

scan_shift = $(PYTHON) scripts/scan_shift.py
scan_models = --cell-models $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog \
	--sram-models $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog

# $(call scan_simulate,FOLDER)
scan_simulate = timeout $(SCAN_TIMEOUT) poppy sim -f $(1)/files.f --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--threads $(SCAN_THREADS) --cache $(SCAN_BUILD)/poppy tb/egret_cet_scan_tb.sv --top egret_cet_scan_tb \
	$$(cat $(1)/plusargs) > $(1)/sim.log 2>&1 \
	|| { tail -5 $(1)/sim.log; echo "scan-shift: the simulation of $(1) failed"; exit 1; }

# $(call scan_run,FOLDER,NETLIST,PREPARE OPTIONS)
scan_run = $(scan_shift) prepare --netlist $(2) --liberty $(STD_LIB) $(scan_models) --out $(1) $(3) \
	&& { $(call scan_simulate,$(1)); } \
	&& $(scan_shift) check --out $(1) --log $(1)/sim.log

.PHONY: scan-shift scan-shift-test

scan-shift:
	@rm -rf $(SCAN_BUILD)/run
	@start=$$(date +%s); \
	($(call scan_run,$(SCAN_BUILD)/run,$(SCAN_NETLIST))); status=$$?; \
	echo "scan-shift: $(SCAN_NETLIST) in $$(( $$(date +%s) - start )) s"; exit $$status

# a cut, a bypassed flip-flop and an unknown scan input must each fail, and
# added inverters must pass with the polarity traced from the netlist
SCAN_TEST = $(SCAN_BUILD)/test

scan-shift-test:
	@rm -rf $(SCAN_TEST) && mkdir -p $(SCAN_TEST)
	@test -f $(SCAN_NETLIST) || { echo "scan-shift-test: $(SCAN_NETLIST) is missing"; exit 1; }
	@cp $(SCAN_NETLIST) $(SCAN_TEST)/netlist.v
	@$(scan_shift) edit --netlist $(SCAN_TEST)/netlist.v --liberty $(STD_LIB) \
		--cut 3 --skip 1 --unknown 6 --out $(SCAN_TEST)/faults.v
	@$(scan_shift) trace --netlist $(SCAN_TEST)/faults.v --liberty $(STD_LIB) > $(SCAN_TEST)/trace.log; \
		test $$? -eq 1 && grep -q "^FAULT chain 3 is cut" $(SCAN_TEST)/trace.log \
		|| { cat $(SCAN_TEST)/trace.log; echo "scan-shift-test: the trace passed a cut chain"; exit 1; }
	@echo "scan-shift-test: the trace finds the cut in chain 3"
	@($(call scan_run,$(SCAN_TEST)/faults,$(SCAN_TEST)/faults.v,--expect $(SCAN_TEST)/netlist.v)) \
		> $(SCAN_TEST)/faults.log 2>&1; status=$$?; \
		test $$status -eq 1 \
		&& grep -q "^FAULT chain 3: the pattern never returns" $(SCAN_TEST)/faults.log \
		&& grep -q "^FAULT chain 1: the pattern returns after 1[0-9]* cycles" $(SCAN_TEST)/faults.log \
		&& grep -q "^FAULT chain 6: scan_out\[6\] is x" $(SCAN_TEST)/faults.log \
		&& grep -q "^scan_shift: 5 of 8 chains pass" $(SCAN_TEST)/faults.log \
		|| { cat $(SCAN_TEST)/faults.log; echo "scan-shift-test: the simulation missed a fault (exit $$status)"; exit 1; }
	@grep "^FAULT" $(SCAN_TEST)/faults.log
	@$(scan_shift) edit --netlist $(SCAN_TEST)/netlist.v --liberty $(STD_LIB) \
		--invert 5 --invert 7 --out $(SCAN_TEST)/inverted.v
	@($(call scan_run,$(SCAN_TEST)/inverted,$(SCAN_TEST)/inverted.v)) > $(SCAN_TEST)/inverted.log 2>&1 \
		&& grep -q "^5 .* inverted  pass" $(SCAN_TEST)/inverted.log \
		&& grep -q "^7 .* inverted  pass" $(SCAN_TEST)/inverted.log \
		|| { cat $(SCAN_TEST)/inverted.log; echo "scan-shift-test: inverted chains did not pass"; exit 1; }
	@echo "scan-shift-test: chains 5 and 7 with an added inverter pass as inverted"
	@$(scan_shift) prepare --netlist $(SCAN_TEST)/no_such_netlist.v --liberty $(STD_LIB) $(scan_models) \
		--out $(SCAN_TEST)/missing > $(SCAN_TEST)/missing.log 2>&1; \
		test $$? -eq 2 || { cat $(SCAN_TEST)/missing.log; echo "scan-shift-test: a missing netlist passed"; exit 1; }
	@echo "scan-shift-test: a missing netlist fails"
	@echo "4 passed, 0 failed"
