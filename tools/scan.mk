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

scan_shift = $(PYTHON) scripts/scan_shift.py $(if $(SCAN_SPARES),--spares '$(SCAN_SPARES)') \
	$(if $(SCAN_USED_SPARES),--used-spares $(SCAN_USED_SPARES))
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

# chain description of a netlist, and the testbench that reads every flip-flop at the
# position that the description gives it
SCAN_CHAINS ?= $(SCAN_BUILD)/egret_cet_scan_chains.txt
SCAN_ORDER = $(SCAN_BUILD)/order
SCAN_ORDER_TEST = $(SCAN_BUILD)/order_test
SCAN_ORDER_SWAP_CHAIN := 3
SCAN_ORDER_SWAP_POSITION := 800

scan_describe = $(scan_shift) describe --netlist $(SCAN_NETLIST) --liberty $(STD_LIB) --out $(SCAN_CHAINS)

# $(call order_simulate,FOLDER,PLUSARGS)
order_simulate = timeout $(SCAN_TIMEOUT) poppy sim -f $(1)/files.f -I $(1) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--threads $(SCAN_THREADS) --cache $(SCAN_BUILD)/poppy tb/egret_cet_chain_tb.sv --top egret_cet_chain_tb $(2) \
	> $(1)/sim.log 2>&1

# $(call order_run,FOLDER,DESCRIPTION,NETLIST)
order_run = $(scan_shift) references --chains $(2) --netlist $(3) --liberty $(STD_LIB) $(scan_models) --out $(1) \
	&& { $(call order_simulate,$(1),$$(cat $(1)/plusargs)); }

.PHONY: scan-chains scan-order scan-order-test

scan-chains:
	@start=$$(date +%s); $(scan_describe); status=$$?; \
	echo "scan-chains: $(SCAN_NETLIST) in $$(( $$(date +%s) - start )) s"; exit $$status

# a description in SCAN_BUILD is written when missing and one given elsewhere must
# exist, and the netlist is no prerequisite, because flow.mk would rebuild it
ifeq ($(SCAN_CHAINS),$(SCAN_BUILD)/egret_cet_scan_chains.txt)
$(SCAN_CHAINS):
	@$(scan_describe)
endif

scan-order: $(SCAN_CHAINS)
	@rm -rf $(SCAN_ORDER)
	@start=$$(date +%s); \
	($(call order_run,$(SCAN_ORDER),$(SCAN_CHAINS),$(SCAN_NETLIST))); status=$$?; \
	grep -h "^FAULT\|^chain\|^scan order" $(SCAN_ORDER)/sim.log 2>/dev/null; \
	if [ $$status -ne 0 ]; then tail -3 $(SCAN_ORDER)/sim.log 2>/dev/null; \
		echo "scan-order: the testbench failed on $(SCAN_CHAINS) (exit $$status)"; fi; \
	echo "scan-order: $(SCAN_CHAINS) on $(SCAN_NETLIST) in $$(( $$(date +%s) - start )) s"; exit $$status

# two neighbouring flip-flops swapped must fail at exactly their two positions, inverters
# added in chains 5 and 7 must pass with the polarity that the description gives the
# flip-flops behind them, and a missing description must fail
scan-order-test: $(SCAN_CHAINS)
	@rm -rf $(SCAN_ORDER_TEST) && mkdir -p $(SCAN_ORDER_TEST)
	@$(scan_shift) swap --chains $(SCAN_CHAINS) --chain $(SCAN_ORDER_SWAP_CHAIN) \
		--position $(SCAN_ORDER_SWAP_POSITION) --out $(SCAN_ORDER_TEST)/swapped.txt
	@($(call order_run,$(SCAN_ORDER_TEST)/swapped,$(SCAN_ORDER_TEST)/swapped.txt,$(SCAN_NETLIST))); status=$$?; \
	log=$(SCAN_ORDER_TEST)/swapped/sim.log; \
	test $$status -ne 0 \
		&& grep -q "^FAULT chain $(SCAN_ORDER_SWAP_CHAIN) position $(SCAN_ORDER_SWAP_POSITION): " $$log \
		&& grep -q "^FAULT chain $(SCAN_ORDER_SWAP_CHAIN) position $$(( $(SCAN_ORDER_SWAP_POSITION) + 1 )): " $$log \
		&& grep -q "^scan order: FAIL, 2 of [0-9]* flip-flops differ from the description and 0 of " $$log \
		|| { tail -20 $$log; echo "scan-order-test: the swapped description did not fail as expected (exit $$status)"; exit 1; }; \
	grep "^FAULT\|^scan order" $$log
	@echo "scan-order-test: the description with two flip-flops swapped fails at both"
	@$(scan_shift) edit --netlist $(SCAN_NETLIST) --liberty $(STD_LIB) --invert 5 --invert 7 \
		--out $(SCAN_ORDER_TEST)/inverted.v
	@$(scan_shift) describe --netlist $(SCAN_ORDER_TEST)/inverted.v --liberty $(STD_LIB) \
		--out $(SCAN_ORDER_TEST)/inverted.txt
	@for chain in 5 7; do \
		awk -v chain=$$chain '$$1 == "chain" && $$2 == chain { length_ = $$7; polarity = $$8 } \
			$$1 == "flop" && $$2 == chain && $$4 == "inverted" { count++ } \
			END { exit !(polarity == "inverted" && count == length_ - int(length_ / 2)) }' $(SCAN_ORDER_TEST)/inverted.txt \
		|| { grep "^chain" $(SCAN_ORDER_TEST)/inverted.txt; \
			echo "scan-order-test: chain $$chain is not inverted from its middle flip-flop on"; exit 1; }; \
	done
	@($(call order_run,$(SCAN_ORDER_TEST)/inverted,$(SCAN_ORDER_TEST)/inverted.txt,$(SCAN_ORDER_TEST)/inverted.v)); \
	status=$$?; log=$(SCAN_ORDER_TEST)/inverted/sim.log; \
	test $$status -eq 0 && grep -q "^scan order: PASS" $$log \
		|| { tail -20 $$log; echo "scan-order-test: the inverted chains did not pass (exit $$status)"; exit 1; }
	@echo "scan-order-test: chains 5 and 7 with an added inverter pass, inverted from their middle flip-flop on"
	@mkdir -p $(SCAN_ORDER_TEST)/missing && cp $(SCAN_ORDER_TEST)/swapped/files.f \
		$(SCAN_ORDER_TEST)/swapped/egret_cet_chain_flops.svh $(SCAN_ORDER_TEST)/missing/
	@$(call order_simulate,$(SCAN_ORDER_TEST)/missing,+chains=$(SCAN_ORDER_TEST)/no_such_chains.txt); status=$$?; \
	log=$(SCAN_ORDER_TEST)/missing/sim.log; \
	test $$status -ne 0 && grep -q "scan order: cannot read the description $(SCAN_ORDER_TEST)/no_such_chains.txt" $$log \
		|| { tail -5 $$log; echo "scan-order-test: a missing description passed (exit $$status)"; exit 1; }
	@echo "scan-order-test: a missing description fails"
	@echo "3 passed, 0 failed"
