# the input FIFO with a reset alone from forced pointers at power-up, and with a
# reset at the clock edge that moves a pointer, on the released FIFO, which must
# fail the power-up runs among others, and on the release sources, which must pass
FIFO_RESET_BUILD = build/fifo_reset
FIFO_RESET_BENCH = $(RELEASE_BUILD)/tb/egret_cell_fifo_reset_tb.sv
FIFO_RESET_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FIFO_RESET_VERILATOR = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	-DFUNCTIONAL -DUNIT_DELAY= --top-module egret_cell_fifo_reset_tb -o fifo_reset
fifo_reset_files = $(addprefix $(1)/,egret_sync.sv egret_reset_sync.sv egret_clock_gate.sv egret_cell_fifo.sv) \
	$(FIFO_RESET_BENCH) -v $(FIFO_RESET_CELLS)/primitives.v -v $(FIFO_RESET_CELLS)/sky130_fd_sc_hd.v

.PHONY: fifo-reset-test

fifo-reset-test: $(RELEASE_SOURCES)
	rm -rf $(FIFO_RESET_BUILD) && mkdir -p $(FIFO_RESET_BUILD)
	$(FIFO_RESET_VERILATOR) -Mdir $(FIFO_RESET_BUILD)/released $(call fifo_reset_files,rtl) \
		> $(FIFO_RESET_BUILD)/build_released.log 2>&1 || { tail -20 $(FIFO_RESET_BUILD)/build_released.log; exit 1; }
	! $(FIFO_RESET_BUILD)/released/fifo_reset > $(FIFO_RESET_BUILD)/released.log 2>&1
	grep -E '^(in_rst_n|core_rst_n) |FAIL' $(FIFO_RESET_BUILD)/released.log
	grep -q '^FIFO RESET FAIL: [1-9][0-9]* of 112 copy runs, 0 bench errors$$' $(FIFO_RESET_BUILD)/released.log
	grep -q '^core_rst_n alone at power-up from forced pointers: [1-9] of 8 copy runs failed$$' $(FIFO_RESET_BUILD)/released.log
	grep -q '^in_rst_n alone at power-up from forced pointers: [1-9] of 8 copy runs failed$$' $(FIFO_RESET_BUILD)/released.log
	$(FIFO_RESET_VERILATOR) -Mdir $(FIFO_RESET_BUILD)/release $(call fifo_reset_files,$(RELEASE_BUILD)/rtl) \
		> $(FIFO_RESET_BUILD)/build_release.log 2>&1 || { tail -20 $(FIFO_RESET_BUILD)/build_release.log; exit 1; }
	$(FIFO_RESET_BUILD)/release/fifo_reset > $(FIFO_RESET_BUILD)/release.log 2>&1; status=$$?; \
		grep -E '^(in_rst_n|core_rst_n) |FAIL|^FIFO RESET' $(FIFO_RESET_BUILD)/release.log; \
		test $$status -eq 0 && grep -q '^FIFO RESET PASS: 112 copy runs$$' $(FIFO_RESET_BUILD)/release.log
	@echo "fifo-reset-test: the released FIFO fails, with a reset alone from forced pointers among others, and the release sources pass"
