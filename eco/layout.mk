# Release 1.2: the patched RTL synthesized by the released script, its
# changed cones copied into the release 1.1 final database, and the edited
# layout repaired and routed. The released stages stay as they are.

ECO_SYNTH_BUILD = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH_BUILD)/$(TOP).v
ECO_EDIT_BUILD = $(ECO_BUILD)/netlist
ECO_FLOW_BUILD = $(ECO_BUILD)/flow
ECO_FINAL_DEF = $(ECO_FLOW_BUILD)/final.def
ECO_FINAL_GDS = $(ECO_FLOW_BUILD)/final.gds
ECO_FINAL_NETLIST = $(ECO_FLOW_BUILD)/final.v
ECO_BASE_DB = $(FLOW_BUILD)/final.odb
ECO_BASE_NETLIST = $(FLOW_BUILD)/final.v

.PHONY: eco-synth eco-netlist eco-edit eco-route eco-gds eco-layout-picture

# synthesis of the patched RTL
eco-synth: $(ECO_NETLIST)

$(ECO_SYNTH_BUILD)/synth.inputs: $(ECO_SOURCES) $(DONT_USE_LIST) $(VIEWS)/views.done FORCE
	@test -n "$(ECO_RTL_FILES)" || { echo "eco: no RTL files in $(ECO_DESIGN)"; exit 1; }
	@$(STAMP) $@ tools/synth.tcl $(SDC) $(DONT_USE_LIST) $(MACRO_LIBS) $(ECO_RTL_FILES) TAPS=$(TAPS)

$(ECO_NETLIST): $(ECO_SYNTH_BUILD)/synth.inputs
	@mkdir -p $(ECO_SYNTH_BUILD)
	@echo "synthesis: $(TOP) with the release 1.2 patch, TAPS=$(TAPS)"
	@SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_TAPS=$(TAPS) SYNTH_OUT=$@ SYNTH_REPORTS=$(ECO_SYNTH_BUILD)/reports \
	SYNTH_SDC=$(SDC) DONT_USE_LIST=$(DONT_USE_LIST) THREADS=$(THREADS) \
	$(call run_synthesis,$(ECO_SYNTH_BUILD)/synth.log) || { tail -20 $(ECO_SYNTH_BUILD)/synth.log; exit 1; }

# changed cones, from the released and the patched netlists into the routed one
eco-netlist: $(ECO_EDIT_BUILD)/edits.tcl

$(ECO_EDIT_BUILD)/edits.inputs: $(ECO_NETLIST) $(NETLIST) $(ECO_BASE_NETLIST) FORCE
	@$(STAMP) $@ scripts/eco_netlist.py scripts/eco_spares.py $(ECO_NETLIST) $(NETLIST) $(ECO_BASE_NETLIST) $(STD_LIB) $(DONT_USE_LIST)

$(ECO_EDIT_BUILD)/edits.tcl: $(ECO_EDIT_BUILD)/edits.inputs
	$(PYTHON) scripts/eco_netlist.py --released $(NETLIST) --new $(ECO_NETLIST) --routed $(ECO_BASE_NETLIST) \
		--macro-liberty $(MACRO_LIBS) \
		--liberty $(STD_LIB) --withdrawn $(CELL_BUILD)/withdrawn.txt --ignore-port scan_out --out $(ECO_EDIT_BUILD)

# layout stages on the released final database
ECO_STAGE_COMMON = $(STAGE_COMMON) $(call stage_hook,13_eco_edit) $(call stage_hook,14_eco_route)

$(ECO_FLOW_BUILD)/13_eco_edit.inputs: $(ECO_BASE_DB) $(ECO_EDIT_BUILD)/edits.tcl $(ECO_STAGE_COMMON) FORCE
	@mkdir -p $(ECO_FLOW_BUILD)
	@$(STAMP) $@ flow/13_eco_edit.tcl $(ECO_BASE_DB) $(ECO_EDIT_BUILD)/edits.tcl $(ECO_STAGE_COMMON)

$(ECO_FLOW_BUILD)/14_eco_route.inputs: $(ECO_FLOW_BUILD)/13_eco_edit.odb $(ECO_STAGE_COMMON) FORCE
	@$(STAMP) $@ flow/14_eco_route.tcl $(ECO_FLOW_BUILD)/13_eco_edit.odb $(ECO_STAGE_COMMON)

# $(call eco_stage,NAME)
define eco_stage
$(ECO_FLOW_BUILD)/$(1).odb: $(ECO_FLOW_BUILD)/$(1).inputs
	@echo "layout: $(1)"
	@start=$$$$(date +%s); \
	FLOW_BUILD=$(ECO_FLOW_BUILD) ECO_BASE_DB=$(ECO_BASE_DB) ECO_EDITS=$(ECO_EDIT_BUILD)/edits.tcl \
	$$(call run_layout,flow/$(1).tcl,$(ECO_FLOW_BUILD)/$(1).log) || { grep -E "Error|ERROR|flow:" $(ECO_FLOW_BUILD)/$(1).log | tail -20; exit 1; }; \
	echo $$$$(( $$$$(date +%s) - start )) > $(ECO_FLOW_BUILD)/$(1).seconds
	@grep "^flow:" $(ECO_FLOW_BUILD)/$(1).log || true
endef

$(eval $(call eco_stage,13_eco_edit))
$(eval $(call eco_stage,14_eco_route))

eco-edit: $(ECO_FLOW_BUILD)/13_eco_edit.odb

eco-route: $(ECO_FLOW_BUILD)/14_eco_route.odb

$(ECO_FINAL_DEF) $(ECO_FINAL_NETLIST): $(ECO_FLOW_BUILD)/14_eco_route.odb

eco-gds: $(ECO_FINAL_GDS)

# The hand-off targets run make again with the final views set to the ECO's,
# which then builds this GDS by flow.mk's own rule.
ifneq ($(FINAL_GDS),$(ECO_FINAL_GDS))
$(ECO_FINAL_GDS): $(ECO_FLOW_BUILD)/14_eco_route.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(ECO_FINAL_DEF) --technology $(LAYER_MAP) --top $(TOP) --out $@ \
		--lef $(abspath $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)) --gds $(CELL_GDS) $(MACRO_GDS)
endif

# hand-off views of the ECO layout, committed under handoff/release_1_3 with
# the capture modes' models and the scan chain description (release 1.2's
# views stay under handoff/release_1_2 as they were released)
ECO_HANDOFF = $(ECO_BUILD)/handoff
ECO_HANDOFF_COMMITTED = handoff/release_1_3
ECO_VIEWS = HANDOFF=$(ECO_HANDOFF) HANDOFF_LAYOUT=$(ECO_FLOW_BUILD)/14_eco_route.odb \
	HANDOFF_COMMITTED=$(ECO_HANDOFF_COMMITTED) FINAL_DEF=$(ECO_FINAL_DEF) FINAL_GDS=$(ECO_FINAL_GDS) \
	FINAL_NETLIST=$(ECO_FINAL_NETLIST) HANDOFF_MODES="func shift capture atspeed" HANDOFF_SCAN_CHAINS=1

.PHONY: eco-handoff eco-handoff-commit eco-handoff-check eco-views-check

eco-handoff: $(ECO_FINAL_GDS)
	$(MAKE) handoff $(ECO_VIEWS)

eco-handoff-commit: eco-handoff
	$(MAKE) handoff-commit $(ECO_VIEWS)

eco-handoff-check: eco-handoff
	$(MAKE) handoff-check $(ECO_VIEWS)

eco-views-check: eco-handoff
	$(MAKE) views-check $(ECO_VIEWS)

eco-layout-picture: $(ECO_FLOW_BUILD)/14_eco_route.odb flow/picture.tcl
	PICTURE_DEF=$(ECO_FINAL_DEF) PICTURE_WIDTH=400 PICTURE_OUT=runs/layout_1_2.png \
		$(call run_picture,flow/picture.tcl,$(ECO_FLOW_BUILD)/picture.log)

# The cells that the ECO added and the nets that it routed anew, over the
# layout in greys. The layout is not a prerequisite, so that no ECO stage is
# started from here.
ECO_CHANGE_PICTURE ?= runs/layout_eco_1_2.png
ECO_CHANGE_INPUTS = $(ECO_FINAL_DEF) $(ECO_FLOW_BUILD)/eco_base_cells.txt $(ECO_FLOW_BUILD)/eco_flops.txt \
	$(ECO_FLOW_BUILD)/eco_changed_nets.txt $(ECO_EDIT_BUILD)/report.json

.PHONY: eco-change-picture

eco-change-picture:
	@for file in $(ECO_CHANGE_INPUTS); do test -f $$file || { echo "eco-change-picture: no $$file"; exit 1; }; done
	$(PYTHON) scripts/layout_picture.py --def $(ECO_FINAL_DEF) --lef $(STD_LEF) $(MACRO_LEFS) --width 500 \
		--base-cells $(ECO_FLOW_BUILD)/eco_base_cells.txt --flops $(ECO_FLOW_BUILD)/eco_flops.txt \
		--nets $(ECO_FLOW_BUILD)/eco_changed_nets.txt --report $(ECO_EDIT_BUILD)/report.json --out $(ECO_CHANGE_PICTURE)

# The cells that the ECO removes, as signoff/egret_cet_eco.toml's [frozen]
# except lists them beside the added flops. The frozen check fails on a
# removed cell that the list leaves out and on a name that matches nothing.
eco-frozen-except: $(ECO_EDIT_BUILD)/edits.tcl
	@$(PYTHON) -c 'import json, sys; removed = json.load(open(sys.argv[1]))["cells_removed"]; \
		print("\n".join("  \"%s\"," % name.replace("\\", "") for name in sorted(removed)))' $(ECO_EDIT_BUILD)/report.json

# The small case must give exactly its one changed cone and one new flop, and
# a withdrawn cell or a missing netlist must stop the script.
ECO_NETLIST_CASE = tests/cases/eco_netlist
ECO_NETLIST_TEST = $(ECO_BUILD)/netlist_test
eco_netlist_case = $(PYTHON) scripts/eco_netlist.py --released $(ECO_NETLIST_CASE)/released.v \
	--liberty $(STD_LIB) --withdrawn $(CELL_BUILD)/withdrawn.txt --out $(ECO_NETLIST_TEST)/$(1) $(2) \
	> $(ECO_NETLIST_TEST)/$(1).log 2>&1

.PHONY: eco-netlist-test eco-frozen-except

eco-netlist-test: $(CELL_BUILD)/withdrawn.txt
	@rm -rf $(ECO_NETLIST_TEST) && mkdir -p $(ECO_NETLIST_TEST)
	@$(call eco_netlist_case,patched,--routed $(ECO_NETLIST_CASE)/routed.v --new $(ECO_NETLIST_CASE)/patched.v) \
		|| { cat $(ECO_NETLIST_TEST)/patched.log; exit 1; }
	@$(PYTHON) -c 'import json, sys; report, expected = (json.load(open(path)) for path in sys.argv[1:]); \
		sys.exit(any(report.get(key) != value for key, value in expected.items()))' \
		$(ECO_NETLIST_TEST)/patched/report.json $(ECO_NETLIST_CASE)/expected.json \
		|| { echo "eco-netlist-test: the report differs from $(ECO_NETLIST_CASE)/expected.json"; exit 1; }
	@if $(call eco_netlist_case,withdrawn,--routed $(ECO_NETLIST_CASE)/routed.v --new $(ECO_NETLIST_CASE)/patched_withdrawn.v); \
		then echo "eco-netlist-test: a withdrawn cell passed"; exit 1; fi
	@grep -q "withdrawn cells: sky130_fd_sc_hd__nand4_1" $(ECO_NETLIST_TEST)/withdrawn.log \
		|| { echo "eco-netlist-test: the withdrawn cell failed for another reason"; cat $(ECO_NETLIST_TEST)/withdrawn.log; exit 1; }
	@if $(call eco_netlist_case,missing,--routed $(ECO_NETLIST_CASE)/no_such_netlist.v --new $(ECO_NETLIST_CASE)/patched.v); \
		then echo "eco-netlist-test: a missing netlist passed"; exit 1; fi
	@grep -q "no_such_netlist.v is missing" $(ECO_NETLIST_TEST)/missing.log \
		|| { echo "eco-netlist-test: the missing netlist failed for another reason"; cat $(ECO_NETLIST_TEST)/missing.log; exit 1; }
	@$(PYTHON) scripts/eco_netlist.py --released $(ECO_NETLIST_CASE)/rare_released.v --routed $(ECO_NETLIST_CASE)/rare_routed.v \
		--new $(ECO_NETLIST_CASE)/rare_patched.v --liberty $(STD_LIB) --withdrawn $(CELL_BUILD)/withdrawn.txt \
		--out $(ECO_NETLIST_TEST)/rare > $(ECO_NETLIST_TEST)/rare.log 2>&1 || { cat $(ECO_NETLIST_TEST)/rare.log; exit 1; }
	@grep -qx "eco_connect eco_d3_ A x" $(ECO_NETLIST_TEST)/rare/edits.tcl \
		|| { echo "eco-netlist-test: the new gate may take a net that only the patterns call equal"; \
			grep eco_d3_ $(ECO_NETLIST_TEST)/rare/edits.tcl; exit 1; }
	@echo "eco-netlist-test: one changed cone and one new flop found, a withdrawn cell and a missing netlist refused,"
	@echo "eco-netlist-test: and a net whose signature only the patterns share is not offered as a nearer copy"
