# Clock leaves that the spare flip-flops of release 1.5 joined, at typical and
# ss, on the release 1.4 base revision and on the change, with sign-off's
# parasitics of each. Neither layout is a prerequisite, because make would
# rebuild it, so a missing input fails the report instead.
LEAF_BUILD = $(METAL_BUILD)/leaf
LEAF_CORNERS = tt_025C_1v80 ss_100C_1v60
LEAF_FLOPS = $(METAL_BUILD)/metal_flops.txt
LEAF_RECORD = runs/leaf_report_1_5.rst
LEAF_BASE_DEF = $(SPARE_FINAL_DEF)
LEAF_BASE_PARASITICS ?= $(SPARE_PARASITICS)
LEAF_CHANGE_DEF = $(METAL_FINAL_DEF)
LEAF_CHANGE_PARASITICS ?= $(METAL_PARASITICS)
LEAF_CHANGE_FALLBACK ?= build/signoff/metal_slack/parasitics

# Sign-off holds register clock pins to 150 ps at typical. The SDC's own
# limit of 0.75 ns holds at ss. Other leaves are offered within the planning
# distance of a spare to its standing cells, and the search runs to twice
# that, so that a flip-flop without a leaf inside it still shows its nearest.
LEAF_TYPICAL_LIMIT = 150
LEAF_SLOW_LIMIT = 750
LEAF_RADIUS = 120
LEAF_SEARCH = 240

# $(call leaf_report,CORNER,DEF,SPEF,FLOPS,OUT,LOG)
leaf_report = LEAF_CORNER=$(1) LEAF_DEF=$(2) LEAF_SPEF=$(3) LEAF_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$(1).lib \
	LEAF_SDC=$(SDC) LEAF_FLOPS=$(4) LEAF_OUT=$(5) LEAF_CLOCK=core_clk LEAF_SEARCH=$(LEAF_SEARCH) \
	$(call run_layout,flow/leaf_report.tcl,$(6))

.PHONY: metal-leaf-report metal-leaf-report-test

metal-leaf-report:
	@rm -rf $(LEAF_BUILD) && mkdir -p $(LEAF_BUILD)
	@for file in $(LEAF_FLOPS) $(LEAF_BASE_DEF) $(LEAF_CHANGE_DEF); do \
		test -f $$file || { echo "$@: $$file is missing"; exit 1; }; \
	done
	@reports=""; \
	for corner in $(LEAF_CORNERS); do \
		base_spef=$(LEAF_BASE_PARASITICS)/$$corner.spef; \
		change_spef=$(LEAF_CHANGE_PARASITICS)/$$corner.spef; \
		test -f $$change_spef || change_spef=$(LEAF_CHANGE_FALLBACK)/$$corner.spef; \
		for layout in base change; do \
			if [ $$layout = base ]; then def=$(LEAF_BASE_DEF); spef=$$base_spef; else def=$(LEAF_CHANGE_DEF); spef=$$change_spef; fi; \
			test -f $$spef || { echo "$@: $$spef is missing"; exit 1; }; \
			out=$(LEAF_BUILD)/$${layout}_$$corner.txt; \
			$(call leaf_report,$$corner,$$def,$$spef,$(LEAF_FLOPS),$$out,$(LEAF_BUILD)/$${layout}_$$corner.log) \
				|| { grep -E "Error|ERROR|leaf:" $(LEAF_BUILD)/$${layout}_$$corner.log | tail -5; exit 1; }; \
			grep "^leaf: " $(LEAF_BUILD)/$${layout}_$$corner.log | sed "s/^leaf: /leaf: $$layout /"; \
			reports="$$reports --report $$layout $$corner $$out $$spef $$def"; \
		done; \
	done; \
	$(PYTHON) scripts/leaf_report.py $$reports --flops $(LEAF_FLOPS) --typical-limit $(LEAF_TYPICAL_LIMIT) \
		--slow-limit $(LEAF_SLOW_LIMIT) --radius $(LEAF_RADIUS) --search $(LEAF_SEARCH) --out $(LEAF_RECORD)

# a leaf net that the base revision does not hold
metal-leaf-report-test:
	@rm -rf $(LEAF_BUILD)/test && mkdir -p $(LEAF_BUILD)/test
	@test -f $(LEAF_BASE_PARASITICS)/tt_025C_1v80.spef || { echo "$@: $(LEAF_BASE_PARASITICS)/tt_025C_1v80.spef is missing"; exit 1; }
	@! $(call leaf_report,tt_025C_1v80,$(LEAF_BASE_DEF),$(LEAF_BASE_PARASITICS)/tt_025C_1v80.spef,tests/cases/leaf_flops_bad.txt,$(LEAF_BUILD)/test/bad.txt,$(LEAF_BUILD)/test/bad.log) \
		|| { echo "$@: leaf_report passed a leaf net that is not in the layout"; exit 1; }
	@grep -q "leaf: net clknet_leaf_9999_core_clk is not in" $(LEAF_BUILD)/test/bad.log \
		|| { echo "$@: leaf_report failed for another reason"; tail -3 $(LEAF_BUILD)/test/bad.log; exit 1; }
	@test ! -f $(LEAF_BUILD)/test/bad.txt || { echo "$@: leaf_report wrote a report for a bad input"; exit 1; }
	@echo "$@: a leaf net that is not in the layout fails the report"

# Every core_clk leaf of the base revision at typical, with its driver's place
# and its worst sink slew, from which the edit stage picks a leaf with
# headroom. The table is committed, so that the edit stage does not wait for a
# sign-off run of the base revision; make metal-leaf-table-check rebuilds and
# compares it.
LEAF_TABLE_COMMITTED = spare/core_clk_leaves_1_4.txt
LEAF_TABLE_BUILT = $(LEAF_BUILD)/core_clk_leaves_1_4.txt

.PHONY: metal-leaf-table metal-leaf-table-commit metal-leaf-table-check

metal-leaf-table:
	@mkdir -p $(LEAF_BUILD)
	@test -f $(LEAF_BASE_PARASITICS)/tt_025C_1v80.spef || { echo "$@: $(LEAF_BASE_PARASITICS)/tt_025C_1v80.spef is missing"; exit 1; }
	@LEAF_CORNER=tt_025C_1v80 LEAF_DEF=$(LEAF_BASE_DEF) LEAF_SPEF=$(LEAF_BASE_PARASITICS)/tt_025C_1v80.spef \
	LEAF_LIB=$(LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib LEAF_SDC=$(SDC) LEAF_FLOPS= LEAF_TABLE=$(LEAF_TABLE_BUILT) \
	LEAF_OUT=$(LEAF_BUILD)/table_tt.txt LEAF_CLOCK=core_clk LEAF_SEARCH=$(LEAF_SEARCH) \
	$(call run_layout,flow/leaf_report.tcl,$(LEAF_BUILD)/table_tt.log) \
		|| { grep -E "Error|ERROR|leaf:" $(LEAF_BUILD)/table_tt.log | tail -5; exit 1; }
	@grep "^leaf: " $(LEAF_BUILD)/table_tt.log

metal-leaf-table-commit: metal-leaf-table
	cp $(LEAF_TABLE_BUILT) $(LEAF_TABLE_COMMITTED)

metal-leaf-table-check: metal-leaf-table
	@cmp -s $(LEAF_TABLE_BUILT) $(LEAF_TABLE_COMMITTED) \
		&& echo "metal-leaf-table-check: the leaf table equals $(LEAF_TABLE_COMMITTED)" \
		|| { echo "metal-leaf-table-check: $(LEAF_TABLE_BUILT) differs from $(LEAF_TABLE_COMMITTED)"; exit 1; }
