# storage kept through a reset of its own domain takes nothing from an
# asynchronously reset register, on a gate netlist

KEPT_NETLIST ?= build/spare/flow/final.v
KEPT_BUILD ?= build/kept
KEPT_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
KEPT_MACRO_LIBS ?= $(foreach sram,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8, \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
PYTHON ?= python3

# brackets in these patterns are literal
KEPT_REGISTERS ?= u_fifo.write_gray[*]* u_fifo.read_gray[*]* \
	u_fifo.gen_word[*].stored[*]* u_config.holding[*]*
KEPT_MACRO_PINS ?= u_config.u_coef_ram.u_ram:csb0,web0,addr0,din0,wmask0,clk0

check_kept = $(PYTHON) scripts/check_kept_storage.py --liberty $(KEPT_LIB) $(addprefix --macro-liberty ,$(KEPT_MACRO_LIBS))

.PHONY: kept-storage-check kept-storage-test

kept-storage-check:
	@mkdir -p $(KEPT_BUILD)
	@$(check_kept) --netlist $(KEPT_NETLIST) $(foreach pattern,$(KEPT_REGISTERS),--kept '$(pattern)') \
		$(foreach pins,$(KEPT_MACRO_PINS),--macro-pins '$(pins)') --report $(KEPT_BUILD)/report.txt

# Each bad case adds one path from the reset register u_fifo.write_active to
# the clean case, and must fail on that path alone.
KEPT_TEST = $(KEPT_BUILD)/test
KEPT_CASES = tests/cases/kept_storage
kept_case = $(check_kept) --kept 'u_fifo.gen_word[*].stored[*]*' \
	--macro-pins 'u_config.u_coef_ram.u_ram:csb0,web0,addr0,din0,wmask0,clk0' --netlist
KEPT_RESET = reach u_fifo.write_active\$$_DFF_PN0_ (RESET_B from in_rst_n), first

kept-storage-test:
	@rm -rf $(KEPT_TEST) && mkdir -p $(KEPT_TEST)
	@$(kept_case) $(KEPT_CASES)/pass.v > $(KEPT_TEST)/pass.log; \
		test $$? -eq 0 && ! grep -q "^FAIL" $(KEPT_TEST)/pass.log \
		&& grep -q "5 registers and 0 macros in their cones, 1 of them with tied and 0 with live asynchronous pins" $(KEPT_TEST)/pass.log \
		&& grep -q "^kept-storage: PASS$$" $(KEPT_TEST)/pass.log \
		|| { cat $(KEPT_TEST)/pass.log; echo "kept-storage-test: the clean case did not pass"; exit 1; }
	@echo "kept-storage-test: the clean case passes, with the reset register on scan pins only"
	@for item in data:"u_fifo.gen_word[*].stored[*]*: 1 of 2 $(KEPT_RESET) u_fifo.gen_word[1].stored[0]\$$_DFF_P_ through D" \
		gate:"u_fifo.gen_word[*].stored[*]*: 2 of 2 $(KEPT_RESET) u_fifo.gen_word[0].stored[0]\$$_DFF_P_ through CLK" \
		select:"u_config.u_coef_ram.u_ram: 1 of 1 $(KEPT_RESET) u_config.u_coef_ram.u_ram through csb0"; do \
		name=$${item%%:*}; message="FAIL  $${item#*:}"; log=$(KEPT_TEST)/bad_$$name.log; \
		$(kept_case) $(KEPT_CASES)/bad_$$name.v > $$log; \
		test $$? -eq 1 && grep -qxF "$$message" $$log && test $$(grep -c "^FAIL" $$log) -eq 1 \
			&& grep -q "^kept-storage: FAIL$$" $$log \
			|| { cat $$log; echo "kept-storage-test: bad_$$name did not fail on its own path alone"; exit 1; }; \
		grep "^FAIL" $$log; \
	done
	@echo "kept-storage-test: each bad case fails on its own path"
	@$(check_kept) --kept 'u_fifo.gen_word[*].stored[*]*' --kept 'u_fifo.write_bin[*]*' --netlist $(KEPT_CASES)/pass.v \
		> $(KEPT_TEST)/no_match.log; \
		test $$? -eq 2 && grep -qxF "FAIL  inputs: kept pattern u_fifo.write_bin[*]* matches nothing" $(KEPT_TEST)/no_match.log \
		|| { cat $(KEPT_TEST)/no_match.log; echo "kept-storage-test: a pattern that matches nothing passed"; exit 1; }
	@echo "kept-storage-test: a pattern that matches nothing fails"
	@sed 's/sky130_fd_sc_hd__nor2_1 empty_nor/sky130_fd_sc_hd__nor2_9 empty_nor/' $(KEPT_CASES)/pass.v > $(KEPT_TEST)/unknown.v
	@sed 's/^endmodule$$/ defparam tie_buffer.SIZE = 2;\nendmodule/' $(KEPT_CASES)/pass.v > $(KEPT_TEST)/unread.v
	@! cmp -s $(KEPT_CASES)/pass.v $(KEPT_TEST)/unknown.v && ! cmp -s $(KEPT_CASES)/pass.v $(KEPT_TEST)/unread.v \
		|| { echo "kept-storage-test: a copy of the clean case was not changed"; exit 1; }
	@for item in unknown:"1 cell of $(KEPT_TEST)/unknown.v in no Liberty file: sky130_fd_sc_hd__nor2_9" \
		unread:"1 statement of $(KEPT_TEST)/unread.v cannot be read" \
		missing:"$(KEPT_TEST)/missing.v is missing"; do \
		name=$${item%%:*}; log=$(KEPT_TEST)/$$name.log; \
		$(kept_case) $(KEPT_TEST)/$$name.v > $$log; \
		test $$? -eq 2 && grep -qF "FAIL  inputs: $${item#*:}" $$log && grep -q "^kept-storage: FAIL$$" $$log \
			|| { cat $$log; echo "kept-storage-test: the $$name netlist did not fail"; exit 1; }; \
	done
	@echo "kept-storage-test: an unknown cell, an unread statement and a missing netlist fail"
	@echo "8 passed, 0 failed"
