# The base revision for metal-only changes. Spare cell groups, their tie
# cells and decap go into the free row space of the final database, whose
# other cells stay where they stand. The tie nets alone are routed, with
# every other wire held as it is.

SPARE_BUILD = build/spare
SPARE_PLAN_BUILD = $(SPARE_BUILD)/plan
SPARE_FLOW_BUILD = $(SPARE_BUILD)/flow
SPARE_BASE_DB = $(FLOW_BUILD)/final.odb
SPARE_BASE_DEF = $(FLOW_BUILD)/final.def
SPARE_FINAL_DEF = $(SPARE_FLOW_BUILD)/final.def
SPARE_FINAL_GDS = $(SPARE_FLOW_BUILD)/final.gds
SPARE_FINAL_NETLIST = $(SPARE_FLOW_BUILD)/final.v
SPARE_STAGE_COMMON = $(STAGE_COMMON) $(call stage_hook,15_spare) $(call stage_hook,17_spare_finish)

.PHONY: spare-plan spare-place spare-route spare-layout spare-gds

# group places from the standard cells of the final layout
spare-plan: $(SPARE_PLAN_BUILD)/spares.tcl

$(SPARE_PLAN_BUILD)/plan.inputs: $(SPARE_BASE_DEF) FORCE
	@mkdir -p $(SPARE_PLAN_BUILD)
	@$(STAMP) $@ flow/spare_plan.py flow/flowlib.py flow/settings.tcl $(SPARE_BASE_DEF) $(STD_LEF) $(MACRO_LEFS)

$(SPARE_PLAN_BUILD)/spares.tcl: $(SPARE_PLAN_BUILD)/plan.inputs
	$(PYTHON) flow/spare_plan.py --def $(SPARE_BASE_DEF) --lef $(STD_LEF) $(MACRO_LEFS) --out $(SPARE_PLAN_BUILD)

# spares, ties and decap placed
spare-place: $(SPARE_FLOW_BUILD)/15_spare.odb

$(SPARE_FLOW_BUILD)/15_spare.inputs: $(SPARE_BASE_DB) $(SPARE_PLAN_BUILD)/spares.tcl $(SPARE_STAGE_COMMON) FORCE
	@mkdir -p $(SPARE_FLOW_BUILD)
	@$(STAMP) $@ flow/15_spare.tcl $(SPARE_BASE_DB) $(SPARE_PLAN_BUILD)/spares.tcl $(SPARE_STAGE_COMMON)

$(SPARE_FLOW_BUILD)/15_spare.odb: $(SPARE_FLOW_BUILD)/15_spare.inputs
	@echo "layout: 15_spare"
	@FLOW_BUILD=$(SPARE_FLOW_BUILD) SPARE_BASE_DB=$(SPARE_BASE_DB) SPARE_PLAN=$(SPARE_PLAN_BUILD)/spares.tcl \
	$(call run_layout,flow/15_spare.tcl,$(SPARE_FLOW_BUILD)/15_spare.log) \
		|| { grep -E "Error|ERROR|flow:" $(SPARE_FLOW_BUILD)/15_spare.log | tail -20; exit 1; }
	@grep "^flow:" $(SPARE_FLOW_BUILD)/15_spare.log || true

# the tie nets routed alone, and their wiring put into the placed DEF
spare-route: $(SPARE_FLOW_BUILD)/16_spare_route.def

$(SPARE_FLOW_BUILD)/16_spare_route.inputs: $(SPARE_FLOW_BUILD)/15_spare.odb flow/splice_routes.py $(STAGE_COMMON) FORCE
	@$(STAMP) $@ flow/route_nets.tcl flow/splice_routes.py $(SPARE_FLOW_BUILD)/15_spare.def \
		$(SPARE_FLOW_BUILD)/spare_nets.txt $(STAGE_COMMON)

$(SPARE_FLOW_BUILD)/16_spare_route.def: $(SPARE_FLOW_BUILD)/16_spare_route.inputs
	@echo "layout: 16_spare_route"
	@FLOW_BUILD=$(SPARE_FLOW_BUILD) ROUTE_DEF=$(SPARE_FLOW_BUILD)/15_spare.def ROUTE_NETS=$(SPARE_FLOW_BUILD)/spare_nets.txt \
	ROUTE_OUT=$(SPARE_FLOW_BUILD)/16_spare_scratch.def \
	$(call run_layout,flow/route_nets.tcl,$(SPARE_FLOW_BUILD)/16_spare_route.log) \
		|| { grep -E "Error|ERROR|flow:" $(SPARE_FLOW_BUILD)/16_spare_route.log | tail -20; exit 1; }
	@grep "^flow:" $(SPARE_FLOW_BUILD)/16_spare_route.log || true
	$(PYTHON) flow/splice_routes.py --def $(SPARE_FLOW_BUILD)/15_spare.def --routed $(SPARE_FLOW_BUILD)/16_spare_scratch.def \
		--nets $(SPARE_FLOW_BUILD)/spare_nets.txt --out $@

# final views of the base revision
spare-layout: $(SPARE_FLOW_BUILD)/17_spare_finish.odb

$(SPARE_FLOW_BUILD)/17_spare_finish.inputs: $(SPARE_FLOW_BUILD)/16_spare_route.def $(SPARE_STAGE_COMMON) FORCE
	@$(STAMP) $@ flow/17_spare_finish.tcl $(SPARE_FLOW_BUILD)/16_spare_route.def $(SPARE_STAGE_COMMON)

$(SPARE_FLOW_BUILD)/17_spare_finish.odb: $(SPARE_FLOW_BUILD)/17_spare_finish.inputs
	@echo "layout: 17_spare_finish"
	@FLOW_BUILD=$(SPARE_FLOW_BUILD) ROUTED_DEF=$(SPARE_FLOW_BUILD)/16_spare_route.def \
	$(call run_layout,flow/17_spare_finish.tcl,$(SPARE_FLOW_BUILD)/17_spare_finish.log) \
		|| { grep -E "Error|ERROR|flow:" $(SPARE_FLOW_BUILD)/17_spare_finish.log | tail -20; exit 1; }
	@grep "^flow:" $(SPARE_FLOW_BUILD)/17_spare_finish.log || true

$(SPARE_FINAL_DEF) $(SPARE_FINAL_NETLIST): $(SPARE_FLOW_BUILD)/17_spare_finish.odb

spare-gds: $(SPARE_FINAL_GDS)

ifneq ($(FINAL_GDS),$(SPARE_FINAL_GDS))
$(SPARE_FINAL_GDS): $(SPARE_FLOW_BUILD)/17_spare_finish.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(SPARE_FINAL_DEF) --technology $(LAYER_MAP) --top $(TOP) --out $@ \
		--lef $(abspath $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)) --gds $(CELL_GDS) $(MACRO_GDS)
endif

# hand-off views of the base revision, committed under handoff/release_1_6;
# its netlist with the spares, GDS and parasitics are built, not committed
SPARE_HANDOFF = $(SPARE_BUILD)/handoff
SPARE_HANDOFF_COMMITTED = handoff/release_1_6
SPARE_VIEWS = HANDOFF=$(SPARE_HANDOFF) HANDOFF_LAYOUT=$(SPARE_FLOW_BUILD)/17_spare_finish.odb \
	HANDOFF_COMMITTED=$(SPARE_HANDOFF_COMMITTED) FINAL_DEF=$(SPARE_FINAL_DEF) FINAL_GDS=$(SPARE_FINAL_GDS) \
	FINAL_NETLIST=$(SPARE_FINAL_NETLIST) HANDOFF_MODES="func shift capture atspeed" HANDOFF_SCAN_CHAINS=1 \
	HANDOFF_SPARES='spare_*' 

.PHONY: spare-handoff spare-handoff-commit spare-handoff-check spare-views-check

spare-handoff: $(SPARE_FINAL_GDS)
	$(MAKE) handoff $(SPARE_VIEWS)

spare-handoff-commit: spare-handoff
	$(MAKE) handoff-commit $(SPARE_VIEWS)

spare-handoff-check: spare-handoff
	$(MAKE) handoff-check $(SPARE_VIEWS)

spare-views-check: spare-handoff
	$(MAKE) views-check $(SPARE_VIEWS)

# Every standing net keeps its pins and wiring: the base revision routes the
# tie nets alone. The test must see a moved wire and a missing DEF fail.
.PHONY: standing-nets standing-nets-test

standing-nets: $(SPARE_FINAL_DEF)
	$(PYTHON) scripts/check_standing_nets.py --base $(SPARE_BASE_DEF) --layout $(SPARE_FINAL_DEF)

standing-nets-test:
	@$(PYTHON) scripts/check_standing_nets.py --base tests/cases/standing_nets/base.def \
		--layout tests/cases/standing_nets/base.def > /dev/null || { echo "standing-nets-test: equal layouts failed"; exit 1; }
	@if $(PYTHON) scripts/check_standing_nets.py --base tests/cases/standing_nets/base.def \
		--layout tests/cases/standing_nets/rerouted.def > build/standing_nets_test.log 2>&1; then \
		echo "standing-nets-test: a rerouted net passed"; exit 1; fi
	@grep -q "changed b" build/standing_nets_test.log || { echo "standing-nets-test: the rerouted net b is not named"; exit 1; }
	@if $(PYTHON) scripts/check_standing_nets.py --base tests/cases/standing_nets/base.def \
		--layout tests/cases/standing_nets/no_such_layout.def > build/standing_nets_test.log 2>&1; then \
		echo "standing-nets-test: a missing layout passed"; exit 1; fi
	@grep -q "can't read" build/standing_nets_test.log || { echo "standing-nets-test: the missing layout failed for another reason"; exit 1; }
	@$(PYTHON) scripts/check_standing_nets.py --base tests/cases/standing_nets/base.def \
		--layout tests/cases/standing_nets/rerouted.def --change-list tests/cases/standing_nets/change_list.txt \
		> build/standing_nets_test.log 2>&1 || { echo "standing-nets-test: a net of the change list failed"; exit 1; }
	@echo "standing-nets-test: equal layouts pass, a rerouted net and a missing layout fail,"
	@echo "standing-nets-test: and the rerouted net passes once a change list names it"

# Metal-only change on the base revision: the edits of the ECO netlist
# script's metal-only mode reuse spares and rewire nets, the changed nets and
# the reused spares' tie nets are routed alone, and no cell is added, removed
# or placed again.
METAL_BUILD ?= build/metal
METAL_EDITS ?= $(METAL_BUILD)/edits.tcl
METAL_LEAF_TABLE ?= spare/core_clk_leaves_1_4.txt
METAL_LEAF_REACH ?= 90
METAL_BASE_DB = $(SPARE_FLOW_BUILD)/final.odb

.PHONY: metal-layout metal-edit-test

$(METAL_BUILD)/18_metal_edit.odb: $(METAL_BASE_DB) $(METAL_EDITS) $(METAL_LEAF_TABLE) flow/18_metal_edit.tcl $(STAGE_COMMON)
	@mkdir -p $(METAL_BUILD)
	@echo "layout: 18_metal_edit with $(METAL_EDITS)"
	@FLOW_BUILD=$(METAL_BUILD) METAL_BASE_DB=$(METAL_BASE_DB) METAL_EDITS=$(METAL_EDITS) \
	METAL_LEAF_TABLE=$(METAL_LEAF_TABLE) METAL_LEAF_REACH=$(METAL_LEAF_REACH) \
	$(call run_layout,flow/18_metal_edit.tcl,$(METAL_BUILD)/18_metal_edit.log) \
		|| { grep -E "Error|ERROR|flow:" $(METAL_BUILD)/18_metal_edit.log | tail -5; exit 1; }
	@grep "^flow:" $(METAL_BUILD)/18_metal_edit.log || true

$(METAL_BUILD)/19_metal_route.def: $(METAL_BUILD)/18_metal_edit.odb flow/route_nets.tcl flow/splice_routes.py
	@echo "layout: 19_metal_route"
	@FLOW_BUILD=$(METAL_BUILD) ROUTE_DEF=$(METAL_BUILD)/18_metal_edit.def ROUTE_NETS=$(METAL_BUILD)/metal_nets.txt ROUTE_METAL_ONLY=1 \
	ROUTE_OUT=$(METAL_BUILD)/19_metal_scratch.def \
	$(call run_layout,flow/route_nets.tcl,$(METAL_BUILD)/19_metal_route.log) \
		|| { grep -E "Error|ERROR|flow:" $(METAL_BUILD)/19_metal_route.log | tail -5; exit 1; }
	@grep "^flow:" $(METAL_BUILD)/19_metal_route.log || true
	$(PYTHON) flow/splice_routes.py --def $(METAL_BUILD)/18_metal_edit.def --routed $(METAL_BUILD)/19_metal_scratch.def \
		--nets $(METAL_BUILD)/metal_nets.txt --out $@

$(METAL_BUILD)/17_spare_finish.odb: $(METAL_BUILD)/19_metal_route.def flow/17_spare_finish.tcl
	@echo "layout: finish of the metal-only change"
	@FLOW_BUILD=$(METAL_BUILD) ROUTED_DEF=$(METAL_BUILD)/19_metal_route.def \
	$(call run_layout,flow/17_spare_finish.tcl,$(METAL_BUILD)/17_spare_finish.log) \
		|| { grep -E "Error|ERROR|flow:" $(METAL_BUILD)/17_spare_finish.log | tail -5; exit 1; }
	@grep "^flow:" $(METAL_BUILD)/17_spare_finish.log || true

metal-layout: $(METAL_BUILD)/17_spare_finish.odb

# The stage must carry a change between two spares with only its nets
# routed, and refuse an added cell and a spare that is in use.
METAL_TEST = build/metal_test
METAL_CASES = tests/cases/metal_edit

metal-edit-test: $(METAL_BASE_DB)
	@rm -rf $(METAL_TEST) && mkdir -p $(METAL_TEST)
	@for case in added_cell used_spare; do \
		if FLOW_BUILD=$(METAL_TEST) METAL_BASE_DB=$(METAL_BASE_DB) METAL_EDITS=$(METAL_CASES)/$$case.tcl \
			$(call run_layout,flow/18_metal_edit.tcl,$(METAL_TEST)/$$case.log); then \
			echo "metal-edit-test: $$case passed"; exit 1; fi; \
	done
	@grep -q "metal-only change adds cell metal_test_buffer" $(METAL_TEST)/added_cell.log \
		|| { echo "metal-edit-test: the added cell failed for another reason"; tail -3 $(METAL_TEST)/added_cell.log; exit 1; }
	@grep -q "spare spare_g092_inv_0 is in use" $(METAL_TEST)/used_spare.log \
		|| { echo "metal-edit-test: the used spare failed for another reason"; tail -3 $(METAL_TEST)/used_spare.log; exit 1; }
	$(MAKE) metal-layout METAL_BUILD=$(METAL_TEST)/chain METAL_EDITS=$(METAL_CASES)/chain.tcl
	@cmp -s $(METAL_TEST)/chain/metal_nets.txt $(METAL_CASES)/chain_nets.txt \
		|| { echo "metal-edit-test: other nets changed than $(METAL_CASES)/chain_nets.txt lists"; exit 1; }
	$(PYTHON) scripts/check_standing_nets.py --base $(SPARE_FINAL_DEF) --layout $(METAL_TEST)/chain/final.def --limit 1 \
		| tee $(METAL_TEST)/standing.log
	@grep -q "1 with other pins or wiring, 0 missing, 1 new nets" $(METAL_TEST)/standing.log \
		|| { echo "metal-edit-test: the change rerouted other nets than its own"; exit 1; }
	@echo "metal-edit-test: two spares chained in metal with 2 nets routed alone, an added cell and a used spare refused"

# The spares join no chain: the base revision's chain description equals
# that of the final netlist before the spares, but for the netlist's digest.
.PHONY: spare-chains-check

spare-chains-check: $(FINAL_NETLIST)
	@test -f $(SPARE_HANDOFF)/$(TOP)_scan_chains.txt || { echo "spare-chains-check: no $(SPARE_HANDOFF)/$(TOP)_scan_chains.txt"; exit 1; }
	$(PYTHON) scripts/scan_shift.py describe --netlist $(FINAL_NETLIST) --liberty $(STD_LIB) --out $(SPARE_BUILD)/chains_final.txt
	@grep -v "^netlist sha256 " $(SPARE_HANDOFF)/$(TOP)_scan_chains.txt > $(SPARE_BUILD)/chains_spare.txt
	@grep -v "^netlist sha256 " $(SPARE_BUILD)/chains_final.txt > $(SPARE_BUILD)/chains_base.txt
	@test $$(wc -l < $(SPARE_BUILD)/chains_spare.txt) -gt 12964 || { echo "spare-chains-check: the description is short"; exit 1; }
	@cmp $(SPARE_BUILD)/chains_spare.txt $(SPARE_BUILD)/chains_base.txt \
		&& echo "spare-chains-check: the 8 chains equal those of the final netlist, flip-flop by flip-flop"
