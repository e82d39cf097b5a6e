# Synthesis and layout of egret_cet through detailed placement.
# Each stage reruns only when the content of one of its inputs changes.

include tools/tools.mk

DESIGN_JSON ?= design.json
TAPS ?= 12
TOP = egret_cet
PYTHON ?= python3

RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))" 2>/dev/null)

PLATFORM_DIR = $(FLOW_HOME)/platforms/sky130hd
TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
STD_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
STD_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_SETTINGS = $(PLATFORM_DIR)/setRC.tcl
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_TCL = $(PLATFORM_DIR)/make_tracks.tcl
SRAM_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

CELL_BUILD = build/cells
SYNTH_BUILD = build/synth
FLOW_BUILD = build/flow
VIEWS = $(FLOW_BUILD)/views
PLAN = $(FLOW_BUILD)/plan

MACRO_LEFS = $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
MACRO_LIBS = $(foreach sram,$(SRAMS),$(VIEWS)/$(sram)_TT_1p8V_25C.lib)
DONT_USE_LIST = $(CELL_BUILD)/dont_use.txt
DONT_USE_TCL = $(CELL_BUILD)/dont_use.tcl
SDC = constraints/egret_cet.sdc
NETLIST = $(SYNTH_BUILD)/$(TOP).v
PLACED_NETLIST = $(FLOW_BUILD)/$(TOP)_placed.v
PLACED_DEF = $(FLOW_BUILD)/8_place.def
SIGNOFF_CONFIG ?= signoff/$(TOP).toml

export FLOW_BUILD TECH_LEF STD_LEF STD_LIB FAST_LIB MACRO_LEFS MACRO_LIBS DONT_USE_TCL RC_SETTINGS RCX_RULES TRACKS_TCL NETLIST
export FLOW_SDC = $(SDC)

STAMP = $(PYTHON) flow/stamp.py

.PHONY: cells views synth synth-units floorplan place cts route eco gds handoff handoff-commit handoff-check views-check pin-swap-test signoff layout-picture early worst-paths equivalence check-floorplan check-withdrawn \
	test-checks clock-report hold-trace flow-times flow-clean FORCE

# cell list
cells: $(CELL_BUILD)/withdrawn.txt

$(CELL_BUILD)/cells.inputs: FORCE
	@$(STAMP) $@ scripts/cell_list.py PDK_ROOT=$(PDK_ROOT)

$(CELL_BUILD)/withdrawn.txt: $(CELL_BUILD)/cells.inputs
	$(PYTHON) scripts/cell_list.py --out $(CELL_BUILD)

$(DONT_USE_LIST) $(DONT_USE_TCL): $(CELL_BUILD)/withdrawn.txt

# run-time copies of the SRAM views
views: $(VIEWS)/views.done

$(VIEWS)/views.inputs: FORCE
	@$(STAMP) $@ flow/macro_views.py $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef $(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)

$(VIEWS)/views.done: $(VIEWS)/views.inputs
	$(PYTHON) flow/macro_views.py --out $(VIEWS) \
		--lef $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
		--lib $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_TT_1p8V_25C.lib)
	@touch $@

$(MACRO_LEFS) $(MACRO_LIBS): $(VIEWS)/views.done

# synthesis
synth: $(NETLIST) $(SYNTH_BUILD)/units.txt

$(SYNTH_BUILD)/synth.inputs: $(DONT_USE_LIST) $(VIEWS)/views.done $(DESIGN_SOURCES) FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(SDC) $(DONT_USE_LIST) $(MACRO_LIBS) $(RTL_FILES) TAPS=$(TAPS)

$(NETLIST): $(SYNTH_BUILD)/synth.inputs
	@mkdir -p $(SYNTH_BUILD)
	@echo "synthesis: $(TOP), TAPS=$(TAPS)"
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_TAPS=$(TAPS) SYNTH_OUT=$@ SYNTH_REPORTS=$(SYNTH_BUILD)/reports \
	SYNTH_SDC=$(SDC) DONT_USE_LIST=$(DONT_USE_LIST) THREADS=$(THREADS) \
	$(call run_synthesis,$(SYNTH_BUILD)/synth.log) || { tail -20 $(SYNTH_BUILD)/synth.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(SYNTH_BUILD)/synth.seconds
	@grep -h "FLOW-040" $(SYNTH_BUILD)/synth.log || true

synth-units: $(SYNTH_BUILD)/units.txt

$(SYNTH_BUILD)/units.txt: $(SYNTH_BUILD)/synth.inputs tools/synth_units.tcl
	SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_TAPS=$(TAPS) SYNTH_OUT=$@ SYNTH_REPORTS=$(SYNTH_BUILD)/units \
	SYNTH_SDC=$(SDC) DONT_USE_LIST=$(DONT_USE_LIST) THREADS=$(THREADS) \
	$(call run_unit_count,$(SYNTH_BUILD)/units.log) || { tail -20 $(SYNTH_BUILD)/units.log; exit 1; }
	@cat $@

# floorplan, macro and pin plans
$(PLAN)/plan.inputs: $(NETLIST) $(VIEWS)/views.done FORCE
	@$(STAMP) $@ flow/floorplan.py flow/macros.py flow/pins.py flow/flowlib.py flow/settings.tcl \
		$(NETLIST) $(STD_LIB) $(MACRO_LEFS)

$(PLAN)/floorplan.json: $(PLAN)/plan.inputs
	$(PYTHON) flow/floorplan.py --netlist $(NETLIST) --std-lib $(STD_LIB) --macro-lef $(MACRO_LEFS) --out $(PLAN)
	$(PYTHON) flow/macros.py --netlist $(NETLIST) --macro-lef $(MACRO_LEFS) --plan $(PLAN)
	$(PYTHON) flow/pins.py --plan $(PLAN)

$(PLAN)/floorplan.tcl $(PLAN)/macros.tcl $(PLAN)/pins.tcl $(PLAN)/targets.tcl: $(PLAN)/floorplan.json

# layout stages
STAGE_COMMON = flow/common.tcl flow/settings.tcl $(SDC) $(DONT_USE_TCL) $(MACRO_LEFS) $(MACRO_LIBS)

# a stage's own hook, named without its number (route for 10_route)
stage_hook = $(wildcard $(FLOW_HOOKS)/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl)

# $(call stage,NAME,INPUTS)
define stage
$(FLOW_BUILD)/$(1).inputs: $(2) $(STAGE_COMMON) $(call stage_hook,$(1)) FORCE
	@$$(STAMP) $$@ flow/$(1).tcl $(2) $(STAGE_COMMON) $(call stage_hook,$(1))

$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).inputs
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	$$(call run_layout,flow/$(1).tcl,$(FLOW_BUILD)/$(1).log) || { grep -E "Error|ERROR|flow:" $(FLOW_BUILD)/$(1).log | tail -20; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_BUILD)/$(1).seconds
	@grep "^flow:" $(FLOW_BUILD)/$(1).log || true
endef

# ECO=1 puts the repair rounds of 12_eco between routing and the finish, with
# sign-off's parasitics where a slack run has left them
ECO ?= 0
FINISH_FROM = $(if $(filter 1,$(ECO)),12_eco,10_route)
ECO_SPEF_DIR ?= build/signoff/slack/parasitics
export FINISH_FROM
export ECO_SPEF_SLOW = $(ECO_SPEF_DIR)/ss_100C_1v60.spef
export ECO_SPEF_FAST = $(ECO_SPEF_DIR)/ff_n40C_1v95.spef

$(eval $(call stage,1_floorplan,$(NETLIST) $(PLAN)/floorplan.tcl))
$(eval $(call stage,2_macros,$(FLOW_BUILD)/1_floorplan.odb $(PLAN)/macros.tcl))
$(eval $(call stage,3_pins,$(FLOW_BUILD)/2_macros.odb $(PLAN)/pins.tcl))
$(eval $(call stage,4_grid,$(FLOW_BUILD)/3_pins.odb))
$(eval $(call stage,5_insert,$(FLOW_BUILD)/4_grid.odb))
$(eval $(call stage,6_global_place,$(FLOW_BUILD)/5_insert.odb $(PLAN)/targets.tcl))
$(eval $(call stage,7_scan_stitch,$(FLOW_BUILD)/6_global_place.odb))
$(eval $(call stage,8_place,$(FLOW_BUILD)/7_scan_stitch.odb))
$(eval $(call stage,9_cts,$(FLOW_BUILD)/8_place.odb))
$(eval $(call stage,10_route,$(FLOW_BUILD)/9_cts.odb))
$(eval $(call stage,12_eco,$(FLOW_BUILD)/10_route.odb))
$(eval $(call stage,11_finish,$(FLOW_BUILD)/$(FINISH_FROM).odb))

$(PLACED_DEF) $(PLACED_NETLIST): $(FLOW_BUILD)/8_place.odb

floorplan: $(FLOW_BUILD)/5_insert.odb

place: $(FLOW_BUILD)/8_place.odb

cts: $(FLOW_BUILD)/9_cts.odb

route: $(FLOW_BUILD)/10_route.odb

eco: $(FLOW_BUILD)/12_eco.odb

# final database, DEF and netlist, then the GDS with the cells' and SRAMs' layouts
FINAL_DEF = $(FLOW_BUILD)/final.def
FINAL_GDS = $(FLOW_BUILD)/final.gds
FINAL_NETLIST = $(FLOW_BUILD)/final.v
LAYER_MAP = $(PLATFORM_DIR)/sky130hd.lyt
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
MACRO_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FINAL_DEF) $(FINAL_NETLIST): $(FLOW_BUILD)/11_finish.odb

gds: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_BUILD)/11_finish.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(FINAL_DEF) --technology $(LAYER_MAP) --top $(TOP) --out $@ \
		--lef $(abspath $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)) --gds $(CELL_GDS) $(MACRO_GDS)

# hand-off views and their checks
include handoff/handoff.mk

# insertion delay, skew and levels of each clock tree at every corner, on the
# final layout with sign-off's extracted parasitics
CLOCK_BUILD = build/clock
CLOCK_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_DEF ?= $(FINAL_DEF)
CLOCK_SPEF_DIR ?= build/signoff/slack/parasitics
CLOCK_NAMES = core_clk in_clk

clock-report:
	@rm -rf $(CLOCK_BUILD) && mkdir -p $(CLOCK_BUILD)
	@for corner in $(CLOCK_CORNERS); do \
		CLOCK_CORNER=$$corner CLOCK_DEF=$(CLOCK_DEF) CLOCK_SPEF=$(CLOCK_SPEF_DIR)/$$corner.spef \
		CLOCK_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib CLOCK_SDC=$(SDC) CLOCK_NAMES="$(CLOCK_NAMES)" \
		CLOCK_OUT=$(CLOCK_BUILD)/$$corner.txt \
		$(call run_layout,flow/clock_report.tcl,$(CLOCK_BUILD)/$$corner.log) \
			|| { grep -E "Error|ERROR|clock:" $(CLOCK_BUILD)/$$corner.log | tail -5; exit 1; }; \
		cat $(CLOCK_BUILD)/$$corner.txt; \
	done

# scan_en's own delay to every scan and test enable at ss, against half the
# 50 ns tester cycle in which it changes (Egret-CET design specification,
# section Test modes)
SCAN_ENABLE_BUILD = build/scan_enable
SCAN_ENABLE_LIMIT = 25.0

# $(call scan_enable,SPEF,LIMIT,LOG)
scan_enable = SCAN_ENABLE_DEF=$(CLOCK_DEF) SCAN_ENABLE_SPEF=$(1) SCAN_ENABLE_SDC=$(SDC) SCAN_ENABLE_LIMIT=$(2) \
	SCAN_ENABLE_SPARES='$(SCAN_ENABLE_SPARES)' \
	SCAN_ENABLE_LIB=$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(call run_layout,flow/scan_enable.tcl,$(3))

.PHONY: scan-enable scan-enable-test

scan-enable:
	@mkdir -p $(SCAN_ENABLE_BUILD)
	@$(call scan_enable,$(CLOCK_SPEF_DIR)/ss_100C_1v60.spef,$(SCAN_ENABLE_LIMIT),$(SCAN_ENABLE_BUILD)/scan_enable.log) \
		|| { grep -E "Error|ERROR|scan-enable:" $(SCAN_ENABLE_BUILD)/scan_enable.log | tail -5; exit 1; }
	@grep "^scan-enable:" $(SCAN_ENABLE_BUILD)/scan_enable.log
	@grep -qx "scan-enable: PASS" $(SCAN_ENABLE_BUILD)/scan_enable.log

# a limit below the tree's delay and missing parasitics must each fail
scan-enable-test:
	@mkdir -p $(SCAN_ENABLE_BUILD)
	@$(call scan_enable,$(CLOCK_SPEF_DIR)/ss_100C_1v60.spef,5.0,$(SCAN_ENABLE_BUILD)/tight.log) \
		|| { grep -E "Error|ERROR" $(SCAN_ENABLE_BUILD)/tight.log | tail -5; exit 1; }
	@grep -qx "scan-enable: FAIL" $(SCAN_ENABLE_BUILD)/tight.log \
		|| { echo "scan-enable-test: a limit of 5 ns passed"; exit 1; }
	@echo "scan-enable-test: a limit of 5 ns fails"
	@! $(call scan_enable,$(SCAN_ENABLE_BUILD)/no_such_parasitics.spef,$(SCAN_ENABLE_LIMIT),$(SCAN_ENABLE_BUILD)/missing.log) \
		|| { echo "scan-enable-test: missing parasitics passed"; exit 1; }
	@grep -q "no_such_parasitics.spef (SCAN_ENABLE_SPEF) is missing" $(SCAN_ENABLE_BUILD)/missing.log \
		|| { echo "scan-enable-test: missing parasitics failed for another reason"; exit 1; }
	@echo "scan-enable-test: missing parasitics fail"

# setup and hold of every mode and corner of a sign-off run, for its record;
# the case without capture figures must fail
MODE_TABLE_REPORT ?= build/signoff/$(TOP)/report.json

.PHONY: mode-table mode-table-test

mode-table:
	@$(PYTHON) scripts/mode_table.py --report $(MODE_TABLE_REPORT)

mode-table-test:
	@! $(PYTHON) scripts/mode_table.py --report tests/cases/mode_table_missing.json > /dev/null 2> build/mode_table_missing.log \
		|| { echo "mode-table-test: a report without capture figures passed"; exit 1; }
	@grep -q "no figure setup_slack_capture_ss_100C_1v60_ns" build/mode_table_missing.log \
		|| { echo "mode-table-test: the case failed for another reason"; exit 1; }
	@echo "mode-table-test: a report without capture figures fails"

# hold buffers of the final netlist traced to the clock branches of their
# launch and capture registers at ff, with sign-off's extracted parasitics
HOLD_BUILD = build/hold

hold-trace:
	@mkdir -p $(HOLD_BUILD)
	@HOLD_DEF=$(CLOCK_DEF) HOLD_SPEF=$(CLOCK_SPEF_DIR)/ff_n40C_1v95.spef HOLD_SDC=$(SDC) \
		HOLD_LIB=$(LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib HOLD_OUT=$(HOLD_BUILD)/trace.txt \
		$(call run_layout,scripts/hold_trace.tcl,$(HOLD_BUILD)/trace.log) \
		|| { grep -E "Error|ERROR|hold:" $(HOLD_BUILD)/trace.log | tail -5; exit 1; }
	$(PYTHON) scripts/hold_groups.py $(HOLD_BUILD)/trace.txt

# Release 1.6 on a build to GDS: the layout from the patched RTL, the base
# revision with its spares, the hand-off views, sign-off and then the
# project's own checks of the final layout, netlists and views. Every step
# runs, and the target fails if any did. SIGNOFF_ARGS=--record renews
# runs/signoff.csv, and --release applies the release bars, which compare the
# figures with that record, so the two go in separate runs.
SIGNOFF_ARGS ?=

# release 1.1 targets that sign-off does not measure: hold buffers in the
# final netlist, and core_clk's mean register arrival at ss in ns
TARGET_HOLD_BUFFERS = 300
TARGET_ARRIVAL = 4.2

SIGNOFF_CLOCK_BUILD = build/spare/clock
SIGNOFF_PARASITICS = build/signoff/$(TOP)/parasitics
SIGNOFF_BENCH_BUILD = build/spare/xcheck

SIGNOFF_STEP = mkdir -p build/signoff; failed=0; \
	step() { name=$$1; shift; start=$$(date +%s); \
		if "$$@" > build/signoff/$$name.log 2>&1; then status=PASS; else status=FAIL; failed=$$((failed + 1)); fi; \
		echo "$$status  $$name ($$(( $$(date +%s) - start )) s)"; \
		test $$status = PASS || tail -15 build/signoff/$$name.log; };

signoff:
	@$(SIGNOFF_STEP) \
	step layout $(MAKE) gds ECO=$(ECO); \
	step spare-layout $(MAKE) spare-gds; \
	step spare-handoff $(MAKE) spare-handoff; \
	step sign-off signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_ARGS); \
	grep -E "^SIGNOFF " build/signoff/sign-off.log || true; \
	step clock-report $(MAKE) clock-report CLOCK_BUILD=$(SIGNOFF_CLOCK_BUILD) CLOCK_DEF=$(SPARE_FINAL_DEF) \
		CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS); \
	step targets $(PYTHON) scripts/check_targets.py --netlist $(SPARE_FINAL_NETLIST) \
		--clock-report $(SIGNOFF_CLOCK_BUILD)/ss_100C_1v60.txt --pending signoff/pending \
		--hold-buffers $(TARGET_HOLD_BUFFERS) --arrival $(TARGET_ARRIVAL); \
	cat build/signoff/targets.log; \
	step withdrawn $(PYTHON) scripts/check_withdrawn.py --list $(CELL_BUILD)/withdrawn.txt $(SPARE_FINAL_NETLIST) \
		$(SPARE_HANDOFF)/$(TOP).v $(SPARE_HANDOFF)/$(TOP)_power.v; \
	step floorplan $(PYTHON) scripts/check_floorplan.py --def $(SPARE_FINAL_DEF) \
		--floorplan-def $(FLOW_BUILD)/5_insert.def --lef $(CHECK_LEFS) --frozen-die $(FROZEN_DIE) --spares 'spare_*'; \
	step standing-nets $(MAKE) standing-nets; \
	step standing-nets-test $(MAKE) standing-nets-test; \
	step pin-swap $(MAKE) pin-swap-test FINAL_DEF=$(SPARE_FINAL_DEF); \
	step handoff-check $(MAKE) spare-handoff-check; \
	step views-check $(MAKE) spare-views-check; \
	step chains-unchanged $(MAKE) spare-chains-check; \
	step scan-shift $(MAKE) scan-shift SCAN_NETLIST=$(SPARE_FINAL_NETLIST) SCAN_BUILD=$(SPARE_BUILD)/scan SCAN_SPARES='spare_*'; \
	step xcheck $(MAKE) xcheck BENCH_BUILD=$(SIGNOFF_BENCH_BUILD); \
	step dft-check $(MAKE) dft-check DFT_NETLIST=$(SPARE_FINAL_NETLIST) DFT_BUILD=$(SPARE_BUILD)/dft \
		DFT_SPARES='spare_*'; \
	step dft-check-test $(MAKE) dft-check-test DFT_BUILD=$(SPARE_BUILD)/dft; \
	step scan-order $(MAKE) scan-order SCAN_NETLIST=$(SPARE_FINAL_NETLIST) SCAN_BUILD=$(SPARE_BUILD)/scan SCAN_SPARES='spare_*' \
		SCAN_CHAINS=$(SPARE_HANDOFF)/$(TOP)_scan_chains.txt; \
	step scan-order-test $(MAKE) scan-order-test SCAN_NETLIST=$(SPARE_FINAL_NETLIST) SCAN_BUILD=$(SPARE_BUILD)/scan SCAN_SPARES='spare_*' \
		SCAN_CHAINS=$(SPARE_HANDOFF)/$(TOP)_scan_chains.txt; \
	step scan-enable $(MAKE) scan-enable CLOCK_DEF=$(SPARE_FINAL_DEF) CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) \
		SCAN_ENABLE_BUILD=$(SPARE_BUILD)/scan_enable SCAN_ENABLE_SPARES='spare_*'; \
	step scan-enable-test $(MAKE) scan-enable-test CLOCK_DEF=$(SPARE_FINAL_DEF) CLOCK_SPEF_DIR=$(SIGNOFF_PARASITICS) \
		SCAN_ENABLE_BUILD=$(SPARE_BUILD)/scan_enable SCAN_ENABLE_SPARES='spare_*'; \
	step test-power $(MAKE) test-power TEST_POWER_BUILD=$(SPARE_BUILD)/test_power TEST_POWER_DEF=$(SPARE_FINAL_DEF) \
		TEST_POWER_SPEF=$(SIGNOFF_PARASITICS)/tt_025C_1v80.spef; \
	step mode-table $(MAKE) mode-table MODE_TABLE_REPORT=build/signoff/$(TOP)/report.json; \
	cat build/signoff/mode-table.log; \
	step spare-report $(MAKE) spare-report; \
	step spare-report-test $(MAKE) spare-report-test; \
	step kept-storage $(MAKE) kept-storage-check KEPT_NETLIST=$(SPARE_FINAL_NETLIST); \
	step kept-storage-test $(MAKE) kept-storage-test; \
	step fifo-reset $(MAKE) fifo-reset-test; \
	echo "make signoff: $$failed failed"; \
	test $$failed -eq 0

# The floorplan check must fail on the routed DEF with two west-edge pins
# swapped, naming the first pin out of the interface's order.
PIN_SWAP_DEF = build/signoff/pin_swap.def

pin-swap-test: $(FINAL_DEF)
	@mkdir -p $(dir $(PIN_SWAP_DEF))
	@sed -e 's/^    - ci_index\[3\] + NET ci_index\[3\] /    - SWAPPED /' \
		-e 's/^    - ci_index\[4\] + NET ci_index\[4\] /    - ci_index[3] + NET ci_index[3] /' \
		-e 's/^    - SWAPPED /    - ci_index[4] + NET ci_index[4] /' $(FINAL_DEF) > $(PIN_SWAP_DEF)
	@! cmp -s $(FINAL_DEF) $(PIN_SWAP_DEF) || { echo "pin-swap-test: no pin was swapped"; exit 1; }
	@if $(PYTHON) scripts/check_floorplan.py --def $(PIN_SWAP_DEF) --floorplan-def $(FLOW_BUILD)/5_insert.def \
		--lef $(CHECK_LEFS) --frozen-die $(FROZEN_DIE) > $(PIN_SWAP_DEF).log 2>&1; then \
		echo "pin-swap-test: the floorplan check passed swapped pins"; exit 1; fi
	@grep "out of order from ci_index\[3\]" $(PIN_SWAP_DEF).log || { echo "pin-swap-test: the check failed for another reason"; \
		tail -5 $(PIN_SWAP_DEF).log; exit 1; }
	@rm -f $(PIN_SWAP_DEF)

# picture of the routed block, committed under runs/
LAYOUT_PICTURE = runs/layout.png

layout-picture: $(FLOW_BUILD)/11_finish.odb flow/picture.tcl
	PICTURE_DEF=$(FINAL_DEF) PICTURE_WIDTH=400 PICTURE_OUT=$(LAYOUT_PICTURE) $(call run_picture,flow/picture.tcl,$(FLOW_BUILD)/picture.log)

# ten worst setup and five worst hold paths of each mode, on the layout and
# parasitics that a sign-off run leaves in PATHS_FROM
PATHS_FROM ?= build/signoff/egret_cet

worst-paths:
	$(PYTHON) scripts/worst_paths.py --signoff $(PATHS_FROM) --sdc $(SDC) --out build/worst_paths

# constraints and taps of the placed design, by the sign-off command
early: $(PLACED_DEF)
	@test -f $(SIGNOFF_CONFIG) || { echo "flow: $(SIGNOFF_CONFIG) is missing"; exit 1; }
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF)

# equivalence of the placed netlist with the RTL
include tools/equivalence.mk

# checks of the placed design and the netlists
CHECK_LEFS = $(STD_LEF) $(MACRO_LEFS)
# die of the outline frozen at RTL freeze (doc/plan.rst, RTL freeze)
FROZEN_DIE = 1906.70 3794.40

check-floorplan: $(PLACED_DEF)
	$(PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOW_BUILD)/5_insert.def \
		--lef $(CHECK_LEFS) --frozen-die $(FROZEN_DIE)

check-withdrawn: $(NETLIST) $(PLACED_DEF) $(CELL_BUILD)/withdrawn.txt
	$(PYTHON) scripts/check_withdrawn.py --list $(CELL_BUILD)/withdrawn.txt $(NETLIST)
	$(PYTHON) scripts/check_withdrawn.py --list $(CELL_BUILD)/withdrawn.txt $(PLACED_DEF)

# each check seen to fail on a bad input
test-checks: $(CELL_BUILD)/withdrawn.txt $(VIEWS)/views.done
	@! $(PYTHON) scripts/check_withdrawn.py --list $(CELL_BUILD)/withdrawn.txt tests/cases/withdrawn_cells.v \
		|| { echo "check_withdrawn passed a netlist with withdrawn cells"; exit 1; }
	@! $(PYTHON) scripts/check_withdrawn.py --list $(CELL_BUILD)/withdrawn.txt tests/cases/no_such_netlist.v \
		|| { echo "check_withdrawn passed a missing netlist"; exit 1; }
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
		--floorplan-def tests/cases/floorplan_bad.def --lef $(CHECK_LEFS) --frozen-die $(FROZEN_DIE) \
		|| { echo "check_floorplan passed a bad floorplan"; exit 1; }
	@! $(PYTHON) scripts/check_floorplan.py --def tests/cases/no_such_layout.def \
		--floorplan-def tests/cases/no_such_layout.def --lef $(CHECK_LEFS) \
		|| { echo "check_floorplan passed a missing layout"; exit 1; }
	@$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_bad.def \
		--floorplan-def tests/cases/floorplan_bad.def --lef $(CHECK_LEFS) --frozen-die 100 200 \
		| grep -q "not the frozen" || { echo "check_floorplan passed a die other than the frozen one"; exit 1; }
	@! CLOCK_CORNER=ss_100C_1v60 CLOCK_DEF=tests/cases/floorplan_bad.def CLOCK_SPEF=tests/cases/no_such_parasitics.spef \
		CLOCK_LIB=$(LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib CLOCK_SDC=$(SDC) CLOCK_NAMES="$(CLOCK_NAMES)" \
		CLOCK_OUT=build/clock_missing.txt $(call run_layout,flow/clock_report.tcl,build/clock_missing.log) \
		|| { echo "clock_report passed missing parasitics"; exit 1; }
	@$(PYTHON) scripts/check_targets.py --netlist tests/cases/hold_chain.v --clock-report tests/cases/clock_report_late.txt \
		--pending tests/cases/pending_targets.txt --hold-buffers 2 --arrival 4.8 | grep -q "^FAIL  hold_buffers: 3 hold buffers" \
		|| { echo "check_targets passed three hold buffers against a target of two"; exit 1; }
	@! $(PYTHON) scripts/check_targets.py --netlist tests/cases/hold_chain.v --clock-report tests/cases/floorplan_bad.def \
		--pending tests/cases/pending_targets.txt --hold-buffers 300 --arrival 4.2 \
		|| { echo "check_targets passed an unreadable clock report"; exit 1; }
	@echo "8 passed, 0 failed"

flow-times:
	@for stage in $(SYNTH_BUILD)/synth 1_floorplan 2_macros 3_pins 4_grid 5_insert 6_global_place 7_scan_stitch 8_place; do \
		file=$$(test -f $$stage.seconds && echo $$stage.seconds || echo $(FLOW_BUILD)/$$stage.seconds); \
		printf "%-20s %s s\n" $$(basename $$stage) "$$(cat $$file 2>/dev/null || echo -)"; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)/[1-8]_* $(PLAN) $(SYNTH_BUILD) $(CELL_BUILD) $(EQUIV_BUILD)

FORCE:
