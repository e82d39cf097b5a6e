# scan, clock, reset and latch rules on the final netlist, and the spare ties

DFT_NETLIST ?= build/spare/flow/final.v
DFT_BUILD ?= build/dft
DFT_NON_SCAN ?= scripts/non_scan.txt
DFT_SPARES ?=
DFT_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
DFT_MACRO_LIBS ?= $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
PYTHON ?= python3

check_dft = $(PYTHON) scripts/check_dft.py --liberty $(DFT_LIB) $(addprefix --macro-liberty ,$(DFT_MACRO_LIBS))

.PHONY: dft-check dft-check-test

dft-check:
	@mkdir -p $(DFT_BUILD)
	@$(check_dft) --netlist $(DFT_NETLIST) --non-scan $(DFT_NON_SCAN) $(if $(DFT_SPARES),--spares '$(DFT_SPARES)') \
		--report $(DFT_BUILD)/report.txt

# The bad case breaks each rule once, its spares judged by the spares rule
# alone, and inputs that can't be read exit 2.
DFT_TEST = $(DFT_BUILD)/test
DFT_BAD = tests/cases/dft_bad.v

dft-check-test:
	@rm -rf $(DFT_TEST) && mkdir -p $(DFT_TEST)
	@$(check_dft) --netlist $(DFT_BAD) --non-scan tests/cases/dft_bad_non_scan.txt --spares 'spare_*' > $(DFT_TEST)/bad.log; \
		test $$? -eq 1 \
		&& grep -q "^FAIL  chains: 2 faults .*: u_loose (scan flip-flop in no chain); u_removed (listed, matches no flip-flop)$$" $(DFT_TEST)/bad.log \
		&& grep -q "^FAIL  clocks: 2 of .*: u_and_clocked.CLK (sky130_fd_sc_hd__and2_1 u_clock_and), u_divided.CLK (output Q of " $(DFT_TEST)/bad.log \
		&& grep -q "^FAIL  resets: 1 of .*: u_bad_reset.RESET_B (sky130_fd_sc_hd__and2_1 u_reset_and)$$" $(DFT_TEST)/bad.log \
		&& grep -q "^FAIL  latches: 1 latch .*: u_hold (sky130_fd_sc_hd__dlxtp_1)$$" $(DFT_TEST)/bad.log \
		&& grep -q "^FAIL  spares: 2 of 3 spare flip-flops fail: spare_g000_sdfrtp_1 (CLK on core_leaf from sky130_fd_sc_hd__clkinv_2 u_core_leaf_b), spare_g000_sdfrtp_2 (Q drives u_spare_load.A)$$" $(DFT_TEST)/bad.log \
		&& grep -q "^check_dft: FAIL, 5 of 5 rules fail" $(DFT_TEST)/bad.log \
		|| { cat $(DFT_TEST)/bad.log; echo "dft-check-test: the bad case did not fail each rule once"; exit 1; }
	@grep "^FAIL" $(DFT_TEST)/bad.log
	@echo "dft-check-test: the bad case fails each of the five rules"
	@$(check_dft) --netlist $(DFT_BAD) --non-scan tests/cases/dft_bad_non_scan.txt > $(DFT_TEST)/no_spares.log; \
		test $$? -eq 1 \
		&& grep -q "^FAIL  chains: 5 faults .*: spare_g000_sdfrtp_0 (scan flip-flop in no chain); " $(DFT_TEST)/no_spares.log \
		&& ! grep -q "spares:" $(DFT_TEST)/no_spares.log \
		&& grep -q "^check_dft: FAIL, 4 of 4 rules fail" $(DFT_TEST)/no_spares.log \
		|| { cat $(DFT_TEST)/no_spares.log; echo "dft-check-test: without --spares the spares were not judged as flip-flops"; exit 1; }
	@echo "dft-check-test: without --spares the spare flip-flops are judged by the four rules"
	@$(check_dft) --netlist $(DFT_BAD) --non-scan tests/cases/dft_bad_non_scan.txt --spares 'unused_*' > $(DFT_TEST)/no_match.log; \
		test $$? -eq 1 && grep -q "^FAIL  spares: no flip-flop matches unused_\*$$" $(DFT_TEST)/no_match.log \
		|| { cat $(DFT_TEST)/no_match.log; echo "dft-check-test: a spare pattern that matches nothing passed"; exit 1; }
	@echo "dft-check-test: a spare pattern that matches nothing fails"
	@sed 's/sky130_fd_sc_hd__buf_1 u_scan_out0/sky130_fd_sc_hd__no_such_cell u_scan_out0/' $(DFT_BAD) > $(DFT_TEST)/unknown.v
	@! cmp -s $(DFT_BAD) $(DFT_TEST)/unknown.v || { echo "dft-check-test: no cell was renamed"; exit 1; }
	@$(check_dft) --netlist $(DFT_TEST)/unknown.v --non-scan tests/cases/dft_bad_non_scan.txt > $(DFT_TEST)/unknown.log; \
		test $$? -eq 2 || { cat $(DFT_TEST)/unknown.log; echo "dft-check-test: an unknown cell passed"; exit 1; }
	@echo "dft-check-test: an unknown cell fails"
	@$(check_dft) --netlist $(DFT_TEST)/no_such_netlist.v --non-scan $(DFT_NON_SCAN) > $(DFT_TEST)/missing.log; \
		test $$? -eq 2 || { cat $(DFT_TEST)/missing.log; echo "dft-check-test: a missing netlist passed"; exit 1; }
	@echo "dft-check-test: a missing netlist fails"
	@echo "5 passed, 0 failed"
