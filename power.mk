# power report of a sign-off power run (tt corner, workload)

PYTHON ?= python3
POWER_RUN ?= build/signoff/egret_cet
POWER_BUILD ?= build/power_report
POWER_THREADS ?= 4
POWER_STD_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_SRAMS ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
POWER_SRAM_LIBS ?= $(foreach sram,$(POWER_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)
POWER_CUT = $(POWER_BUILD)/cut_run

power_report = $(PYTHON) scripts/power_report.py --run $(1) --clock-pins $(POWER_BUILD)/clock_pins.tsv \
	--std-liberty $(POWER_STD_LIB) --macro-liberty $(POWER_SRAM_LIBS)

.PHONY: power-report

# The report must also fail on the run's instances.tsv cut short, once within
# a line and once at a line's end.
power-report: $(POWER_BUILD)/clock_pins.tsv
	$(call power_report,$(POWER_RUN)) > $(POWER_BUILD)/report.rst
	rm -rf $(POWER_CUT) && mkdir -p $(POWER_CUT)/power
	for item in report.json layout activity; do ln -s $(abspath $(POWER_RUN))/$$item $(POWER_CUT)/$$item; done
	for item in clocks.log $(notdir $(wildcard $(POWER_RUN)/power/macro*.lib)); do \
		ln -s $(abspath $(POWER_RUN))/power/$$item $(POWER_CUT)/power/$$item; done
	head -c 20000000 $(POWER_RUN)/power/instances.tsv > $(POWER_CUT)/power/instances.tsv
	! $(call power_report,$(POWER_CUT)) > /dev/null 2> $(POWER_CUT)/within_line.txt
	grep -q 'line cut short' $(POWER_CUT)/within_line.txt
	head -n 300000 $(POWER_RUN)/power/instances.tsv > $(POWER_CUT)/power/instances.tsv
	! $(call power_report,$(POWER_CUT)) > /dev/null 2> $(POWER_CUT)/line_end.txt
	grep -q "instances, the layout's DEF" $(POWER_CUT)/line_end.txt
	@cat $(POWER_CUT)/within_line.txt $(POWER_CUT)/line_end.txt
	@echo "power-report: $(POWER_BUILD)/report.rst, and both cut copies of instances.tsv failed as they must"

# clock-pin power of every flip-flop, from the run's own database, parasitics and activity
$(POWER_BUILD)/clock_pins.tsv: $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl scripts/power_report.tcl
	mkdir -p $(POWER_BUILD)
	POWER_RUN=$(abspath $(POWER_RUN)) POWER_CLOCK_PINS=$(abspath $@) POWER_STD_LIB=$(POWER_STD_LIB) \
		openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/power_report.tcl \
		> $(POWER_BUILD)/clock_pins.log 2>&1 || { tail -5 $(POWER_BUILD)/clock_pins.log; exit 1; }

# power and static drop of the final layout in shift and atspeed, at tt
TEST_POWER_BUILD ?= build/test_power
TEST_POWER_DEF ?= build/spare/flow/final.def
TEST_POWER_SPEF ?= build/signoff/egret_cet/parasitics/tt_025C_1v80.spef
TEST_POWER_LIMITS ?= signoff/egret_cet.limits.toml
TEST_POWER_CUT_LEF ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
TEST_POWER_MODES = shift atspeed
TEST_POWER_CUT = $(TEST_POWER_BUILD)/cut

test_power_macro_mw = $(shell $(PYTHON) -c 'import sys, tomllib; \
	print(" ".join(f"{cell} {mw}" for cell, mw in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' \
	$(TEST_POWER_LIMITS))

test_power_report = $(PYTHON) scripts/test_power.py --build $(1) --limits $(TEST_POWER_LIMITS) \
	--spef $(TEST_POWER_SPEF) --layout $(TEST_POWER_DEF) --out $(1)/report.rst

.PHONY: test-power

# The DEF and SPEF are not prerequisites, so that no ECO stage or sign-off
# run is started from here. The report must also fail on a log without the
# worst drop and on an empty power report.
test-power:
	@test -f $(TEST_POWER_DEF) || { echo "test-power: no layout at $(TEST_POWER_DEF)"; exit 1; }
	@test -f $(TEST_POWER_SPEF) || { echo "test-power: no parasitics at $(TEST_POWER_SPEF); run sign-off's parasitics check of the ECO configuration or set TEST_POWER_SPEF"; exit 1; }
	@mkdir -p $(TEST_POWER_BUILD)
	@rm -rf $(TEST_POWER_CUT) $(foreach mode,$(TEST_POWER_MODES),$(TEST_POWER_BUILD)/$(mode).*) $(TEST_POWER_BUILD)/report.rst
	@echo "test-power: $(TEST_POWER_MODES) on $(TEST_POWER_DEF) with $(TEST_POWER_SPEF)"
	@pids=""; for mode in $(TEST_POWER_MODES); do \
		( start=$$(date +%s); \
		TEST_POWER_MODE=$$mode TEST_POWER_OUT=$(TEST_POWER_BUILD) TEST_POWER_DEF=$(TEST_POWER_DEF) \
		TEST_POWER_SPEF=$(TEST_POWER_SPEF) TEST_POWER_SDC=$(SDC) TEST_POWER_CUT_LEF=$(TEST_POWER_CUT_LEF) \
		TEST_POWER_STD_LIB=$(POWER_STD_LIB) TEST_POWER_SRAM_LIBS="$(POWER_SRAM_LIBS)" \
		TEST_POWER_MACRO_MW="$(test_power_macro_mw)" \
		openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/test_power.tcl \
		> $(TEST_POWER_BUILD)/$$mode.log 2>&1 && echo $$(( $$(date +%s) - start )) > $(TEST_POWER_BUILD)/$$mode.seconds ) & \
		pids="$$pids $$!"; \
	done; status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	if [ $$status -ne 0 ]; then grep -h -E "^Error|ERROR" $(foreach mode,$(TEST_POWER_MODES),$(TEST_POWER_BUILD)/$(mode).log) | tail -10; exit 1; fi
	$(call test_power_report,$(TEST_POWER_BUILD))
	@mkdir -p $(TEST_POWER_CUT)
	@cp $(foreach mode,$(TEST_POWER_MODES),$(TEST_POWER_BUILD)/$(mode).power.json $(TEST_POWER_BUILD)/$(mode).macros.tsv $(TEST_POWER_BUILD)/$(mode).log) $(TEST_POWER_CUT)/
	@sed -i '/^Worstcase IR drop/d' $(TEST_POWER_CUT)/shift.log
	@! $(call test_power_report,$(TEST_POWER_CUT)) > /dev/null 2> $(TEST_POWER_CUT)/cut_log.txt
	@grep -q "no 'Worstcase IR drop' line" $(TEST_POWER_CUT)/cut_log.txt
	@cp $(TEST_POWER_BUILD)/shift.log $(TEST_POWER_CUT)/shift.log
	@echo "{}" > $(TEST_POWER_CUT)/atspeed.power.json
	@! $(call test_power_report,$(TEST_POWER_CUT)) > /dev/null 2> $(TEST_POWER_CUT)/empty_power.txt
	@grep -q "no total for Sequential" $(TEST_POWER_CUT)/empty_power.txt
	@cat $(TEST_POWER_CUT)/cut_log.txt $(TEST_POWER_CUT)/empty_power.txt
	@echo "test-power: $(TEST_POWER_BUILD)/report.rst, and the cut log and the empty power report failed as they must"
