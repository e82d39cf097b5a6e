# Scan checks of release 1.5. The spare flip-flops that the change uses stand
# in the chains and take scan_en, and the other spares stay tied and out of
# them. Every check reads the used spares from the change's netlist report.
# The layout is no prerequisite, because make would rebuild it, so a missing
# input fails the check instead.
METAL_SCAN = $(METAL_BUILD)/scan
METAL_SCAN_NETLIST ?= $(METAL_BUILD)/final.v
METAL_SCAN_DEF ?= $(METAL_BUILD)/final.def
METAL_SCAN_REPORT ?= $(METAL_BUILD)/netlist/report.json
METAL_SCAN_PLACEMENTS ?= $(METAL_BUILD)/metal_flops.txt
METAL_SCAN_CHAINS ?= $(METAL_SCAN)/$(TOP)_scan_chains.txt
METAL_SCAN_BASE_CHAINS = handoff/release_1_4/$(TOP)_scan_chains.txt
METAL_SCAN_SPARES = spare_*
METAL_PARASITICS ?= build/signoff/$(TOP)_metal/parasitics

metal_scan_shift = $(PYTHON) scripts/scan_shift.py --spares '$(METAL_SCAN_SPARES)' --used-spares $(METAL_SCAN_REPORT)

# $(call metal_scan_inputs,FILES,TARGET)
metal_scan_inputs = for file in $(1); do test -f $$file || { echo "$(2): $$file is missing"; exit 1; }; done

.PHONY: metal-chains-check metal-scan-shift metal-scan-enable metal-dft-check metal-floorplan-check metal-scan-test

# The description equals release 1.4's but for the used spares, each right
# after the register that the edit stage linked it to.
metal-chains-check:
	@$(call metal_scan_inputs,$(METAL_SCAN_NETLIST) $(METAL_SCAN_REPORT) $(METAL_SCAN_PLACEMENTS) $(METAL_SCAN_BASE_CHAINS),$@)
	@rm -f $(METAL_SCAN_CHAINS)
	@$(metal_scan_shift) describe --netlist $(METAL_SCAN_NETLIST) --liberty $(STD_LIB) --out $(METAL_SCAN_CHAINS)
	@$(PYTHON) scripts/check_metal_chains.py --chains $(METAL_SCAN_CHAINS) --base $(METAL_SCAN_BASE_CHAINS) \
		--used-spares $(METAL_SCAN_REPORT) --placements $(METAL_SCAN_PLACEMENTS)

# shift simulation through every chain, then the order testbench on the description
metal-scan-shift: metal-chains-check
	@$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(METAL_SCAN_NETLIST) SCAN_BUILD=$(METAL_SCAN) \
		SCAN_SPARES='$(METAL_SCAN_SPARES)' SCAN_USED_SPARES=$(METAL_SCAN_REPORT)
	@$(MAKE) --no-print-directory scan-order SCAN_NETLIST=$(METAL_SCAN_NETLIST) SCAN_BUILD=$(METAL_SCAN) \
		SCAN_SPARES='$(METAL_SCAN_SPARES)' SCAN_USED_SPARES=$(METAL_SCAN_REPORT) SCAN_CHAINS=$(METAL_SCAN_CHAINS)

# scan_en's delay with sign-off's parasitics of the change's layout
metal-scan-enable:
	@$(call metal_scan_inputs,$(METAL_SCAN_DEF) $(METAL_SCAN_REPORT) $(METAL_PARASITICS)/ss_100C_1v60.spef,$@)
	@mkdir -p $(METAL_SCAN)/scan_enable
	@$(metal_scan_shift) used-spares > $(METAL_SCAN)/used_spares.txt
	@$(MAKE) --no-print-directory scan-enable CLOCK_DEF=$(METAL_SCAN_DEF) CLOCK_SPEF_DIR=$(METAL_PARASITICS) \
		SCAN_ENABLE_BUILD=$(METAL_SCAN)/scan_enable SCAN_ENABLE_SPARES='$(METAL_SCAN_SPARES)' \
		SCAN_ENABLE_USED_SPARES=$(METAL_SCAN)/used_spares.txt
	@grep -q "^scan-enable: [0-9]* SCE pins of used spares included" $(METAL_SCAN)/scan_enable/scan_enable.log \
		|| { echo "$@: the used spares were not judged"; exit 1; }

metal-dft-check:
	@$(call metal_scan_inputs,$(METAL_SCAN_NETLIST) $(METAL_SCAN_REPORT),$@)
	@mkdir -p $(METAL_SCAN)/dft
	@$(check_dft) --netlist $(METAL_SCAN_NETLIST) --non-scan $(DFT_NON_SCAN) --spares '$(METAL_SCAN_SPARES)' \
		--used-spares $(METAL_SCAN_REPORT) --report $(METAL_SCAN)/dft/report.txt

metal-floorplan-check:
	@$(call metal_scan_inputs,$(METAL_SCAN_DEF) $(METAL_SCAN_REPORT) $(FLOW_BUILD)/5_insert.def,$@)
	@$(PYTHON) scripts/check_floorplan.py --def $(METAL_SCAN_DEF) --floorplan-def $(FLOW_BUILD)/5_insert.def \
		--lef $(CHECK_LEFS) --frozen-die $(FROZEN_DIE) --spares '$(METAL_SCAN_SPARES)' --used-spares $(METAL_SCAN_REPORT)

# Each check must fail on a copy of the change's netlist or DEF in which the
# first used spare is unlinked: its scan input is tied back to its group's low
# tie and the flip-flop after it takes the scan input it had. The DEF for the
# scan_en check ties its scan enable back too, since that check reads only
# SCE pins.
METAL_SCAN_TEST = $(METAL_SCAN)/test
METAL_SCAN_UNLINKED = $$(cat $(METAL_SCAN_TEST)/spare.txt)

metal-scan-test: SCAN_BUILD = $(METAL_SCAN_TEST)/scan
metal-scan-test: SCAN_SPARES = $(METAL_SCAN_SPARES)
metal-scan-test: SCAN_USED_SPARES = $(METAL_SCAN_REPORT)
metal-scan-test:
	@$(call metal_scan_inputs,$(METAL_SCAN_NETLIST) $(METAL_SCAN_DEF) $(METAL_SCAN_REPORT) $(METAL_SCAN_PLACEMENTS) \
		$(METAL_PARASITICS)/ss_100C_1v60.spef,$@)
	@rm -rf $(METAL_SCAN_TEST) && mkdir -p $(METAL_SCAN_TEST)
	@$(metal_scan_shift) used-spares | head -1 > $(METAL_SCAN_TEST)/spare.txt
	@test -s $(METAL_SCAN_TEST)/spare.txt || { echo "$@: the report names no used spare"; exit 1; }
	@$(metal_scan_shift) edit --netlist $(METAL_SCAN_NETLIST) --liberty $(STD_LIB) --unlink $(METAL_SCAN_UNLINKED) \
		--out $(METAL_SCAN_TEST)/unlinked.v
	@$(PYTHON) scripts/unlink_spare.py --def $(METAL_SCAN_DEF) --spare $(METAL_SCAN_UNLINKED) --out $(METAL_SCAN_TEST)/unlinked.def
	@$(PYTHON) scripts/unlink_spare.py --def $(METAL_SCAN_DEF) --spare $(METAL_SCAN_UNLINKED) --scan-enable \
		--out $(METAL_SCAN_TEST)/unlinked_enable.def > /dev/null
	@$(metal_scan_shift) describe --netlist $(METAL_SCAN_NETLIST) --liberty $(STD_LIB) --out $(METAL_SCAN_TEST)/chains.txt \
		> /dev/null
	@awk -v spare=$(METAL_SCAN_UNLINKED) '$$1 == "flop" && $$6 == spare { print $$2 }' $(METAL_SCAN_TEST)/chains.txt \
		> $(METAL_SCAN_TEST)/chain.txt
	@test -s $(METAL_SCAN_TEST)/chain.txt || { echo "$@: the intact description holds no $(METAL_SCAN_UNLINKED)"; exit 1; }

# chain description
	@$(MAKE) --no-print-directory metal-chains-check METAL_SCAN_NETLIST=$(METAL_SCAN_TEST)/unlinked.v \
		METAL_SCAN_CHAINS=$(METAL_SCAN_TEST)/unlinked_chains.txt > $(METAL_SCAN_TEST)/chains.log 2>&1; \
		test $$? -ne 0 && grep -q "^FAULT 1 used spare flip-flops lie in no chain: $(METAL_SCAN_UNLINKED)$$" $(METAL_SCAN_TEST)/chains.log \
		|| { cat $(METAL_SCAN_TEST)/chains.log; echo "$@: the description of the unlinked copy did not fail"; exit 1; }
	@$(PYTHON) scripts/scan_shift.py --spares '$(METAL_SCAN_SPARES)' describe --netlist $(METAL_SCAN_TEST)/unlinked.v \
		--liberty $(STD_LIB) --out $(METAL_SCAN_TEST)/pattern_chains.txt > /dev/null
	@$(PYTHON) scripts/check_metal_chains.py --chains $(METAL_SCAN_TEST)/pattern_chains.txt --base $(METAL_SCAN_BASE_CHAINS) \
		--used-spares $(METAL_SCAN_REPORT) --placements $(METAL_SCAN_PLACEMENTS) > $(METAL_SCAN_TEST)/compare.log; \
		test $$? -eq 1 && grep -q "^FAULT $(METAL_SCAN_UNLINKED) stands in no chain of the description$$" $(METAL_SCAN_TEST)/compare.log \
		|| { cat $(METAL_SCAN_TEST)/compare.log; echo "$@: the comparison passed a description without the spare"; exit 1; }
	@position=$$(awk -v spare=$(METAL_SCAN_UNLINKED) '$$1 == "flop" && $$6 == spare { print $$3 }' $(METAL_SCAN_TEST)/chains.txt); \
	$(PYTHON) scripts/scan_shift.py swap --chains $(METAL_SCAN_TEST)/chains.txt --chain $$(cat $(METAL_SCAN_TEST)/chain.txt) \
		--position $$position --out $(METAL_SCAN_TEST)/swapped_chains.txt > /dev/null
	@$(PYTHON) scripts/check_metal_chains.py --chains $(METAL_SCAN_TEST)/swapped_chains.txt --base $(METAL_SCAN_BASE_CHAINS) \
		--used-spares $(METAL_SCAN_REPORT) --placements $(METAL_SCAN_PLACEMENTS) > $(METAL_SCAN_TEST)/swapped.log; \
		test $$? -eq 1 && grep -q "^FAULT chain [0-9]*: $(METAL_SCAN_UNLINKED) follows " $(METAL_SCAN_TEST)/swapped.log \
		|| { cat $(METAL_SCAN_TEST)/swapped.log; echo "$@: the comparison passed the spare one place late"; exit 1; }
	@echo "$@: the chain check fails on the unlinked copy, and the comparison on a description without the spare and on one with it a place late"

# shift simulation and order testbench
	@($(call scan_run,$(METAL_SCAN_TEST)/trace,$(METAL_SCAN_TEST)/unlinked.v)) > $(METAL_SCAN_TEST)/trace.log 2>&1; \
		test $$? -eq 1 && grep -q "^FAULT 1 used spare flip-flops lie in no chain: $(METAL_SCAN_UNLINKED)$$" $(METAL_SCAN_TEST)/trace.log \
		|| { cat $(METAL_SCAN_TEST)/trace.log; echo "$@: the trace passed the unlinked copy"; exit 1; }
	@chain=$$(cat $(METAL_SCAN_TEST)/chain.txt); \
	($(call scan_run,$(METAL_SCAN_TEST)/shift,$(METAL_SCAN_TEST)/unlinked.v,--expect $(METAL_SCAN_NETLIST))) \
		> $(METAL_SCAN_TEST)/shift.log 2>&1; \
		test $$? -eq 1 && grep -q "^FAULT chain $$chain: the pattern returns after [0-9]* cycles" $(METAL_SCAN_TEST)/shift.log \
		&& grep -q "^scan_shift: 7 of 8 chains pass" $(METAL_SCAN_TEST)/shift.log \
		|| { cat $(METAL_SCAN_TEST)/shift.log; echo "$@: the simulation passed chain $$chain without the spare"; exit 1; }
	@grep "^FAULT" $(METAL_SCAN_TEST)/shift.log
	@($(call order_run,$(METAL_SCAN_TEST)/order,$(METAL_SCAN_TEST)/chains.txt,$(METAL_SCAN_TEST)/unlinked.v)) \
		> $(METAL_SCAN_TEST)/order.log 2>&1; \
		test $$? -ne 0 && grep -q "^scan order: FAIL" $(METAL_SCAN_TEST)/order/sim.log \
		|| { tail -5 $(METAL_SCAN_TEST)/order/sim.log; echo "$@: the order testbench passed the unlinked copy"; exit 1; }
	@grep "^scan order" $(METAL_SCAN_TEST)/order/sim.log
	@echo "$@: the trace, the shift simulation and the order testbench fail on the unlinked copy"

# rule checks
	@$(check_dft) --netlist $(METAL_SCAN_TEST)/unlinked.v --non-scan $(DFT_NON_SCAN) --spares '$(METAL_SCAN_SPARES)' \
		--used-spares $(METAL_SCAN_REPORT) > $(METAL_SCAN_TEST)/dft.log; \
		test $$? -eq 1 && grep -q "^FAIL  chains: .*$(METAL_SCAN_UNLINKED) (scan flip-flop in no chain)" $(METAL_SCAN_TEST)/dft.log \
		|| { cat $(METAL_SCAN_TEST)/dft.log; echo "$@: the DFT check passed the unlinked copy"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def $(METAL_SCAN_TEST)/unlinked.def --floorplan-def $(FLOW_BUILD)/5_insert.def \
		--lef $(CHECK_LEFS) --frozen-die $(FROZEN_DIE) --spares '$(METAL_SCAN_SPARES)' --used-spares $(METAL_SCAN_REPORT) \
		> $(METAL_SCAN_TEST)/floorplan.log; \
		test $$? -eq 1 && grep -q "^FAULT 1 used spare flip-flops are in no chain: $(METAL_SCAN_UNLINKED)$$" $(METAL_SCAN_TEST)/floorplan.log \
		|| { cat $(METAL_SCAN_TEST)/floorplan.log; echo "$@: the floorplan check passed the unlinked copy"; exit 1; }
	@$(metal_scan_shift) used-spares > $(METAL_SCAN_TEST)/used_spares.txt
	@$(MAKE) --no-print-directory scan-enable CLOCK_DEF=$(METAL_SCAN_TEST)/unlinked_enable.def CLOCK_SPEF_DIR=$(METAL_PARASITICS) \
		SCAN_ENABLE_BUILD=$(METAL_SCAN_TEST)/scan_enable SCAN_ENABLE_SPARES='$(METAL_SCAN_SPARES)' \
		SCAN_ENABLE_USED_SPARES=$(METAL_SCAN_TEST)/used_spares.txt > $(METAL_SCAN_TEST)/scan_enable.log 2>&1; \
		test $$? -ne 0 && grep -q "scan-enable: $(METAL_SCAN_UNLINKED)/SCE of a used spare is not reached from scan_en" \
		$(METAL_SCAN_TEST)/scan_enable/scan_enable.log \
		|| { cat $(METAL_SCAN_TEST)/scan_enable.log; echo "$@: the scan_en check passed the unlinked copy"; exit 1; }
	@echo "$@: the DFT, floorplan and scan_en checks fail on the unlinked copies"
	@echo "9 passed, 0 failed"
