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
