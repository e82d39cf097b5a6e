# Release 1.5: LOSS_COUNT as a metal-only change on the release 1.4 base
# revision. The patched RTL is synthesized by the released script, and its
# changed cones are mapped onto the base revision's spare cells.

METAL_SYNTH_BUILD = $(METAL_BUILD)/synth
METAL_NETLIST = $(METAL_SYNTH_BUILD)/$(TOP).v
METAL_EDIT_BUILD = $(METAL_BUILD)/netlist
METAL_FLOW_BUILD = $(METAL_BUILD)/flow

.PHONY: metal-synth metal-netlist

# Synthesis in three runs: the release 1.2 RTL again, whose netlist must be
# the released one, for the record of its choices; the LOSS_COUNT module alone
# from the spare groups' functions; and the patched RTL built as that record
# tells, with the module's netlist kept.
METAL_MODULES = egret_loss_count egret_loss_merge
METAL_KEPT_CELLS = u_loss_count u_loss_merge
METAL_MODULE_NETLISTS = $(foreach module,$(METAL_MODULES),$(METAL_SYNTH_BUILD)/$(module)/$(module).v)
METAL_CHOICES = $(METAL_SYNTH_BUILD)/released/reports/choices.txt
METAL_SYNTH_ENV = SYNTH_TAPS=$(TAPS) SYNTH_SDC=$(SDC) DONT_USE_LIST=$(DONT_USE_LIST) THREADS=$(THREADS)

# The counter takes the functions of the spare groups at their drives. The
# merge takes OR gates, which inverters, buffers and NAND gates must be
# offered beside, so that each answer bit meets its count bit in one gate.
METAL_CELLS_egret_loss_count = inv_1 buf_2 nand2_1 nor2_1 and2_1 or2_1 xor2_1 xnor2_1 a21oi_1 o21ai_1 a22o_1 dfrtp_1 conb_1
METAL_CELLS_egret_loss_merge = inv_1 buf_2 nand2_1 or2_1

# The counter is built for 3 ns, which gives it fewer and shallower gates than
# a build for area alone, since every stage between its spares costs a long
# wire.
METAL_PERIOD_egret_loss_count = 3

metal-synth: $(METAL_NETLIST)

$(METAL_SYNTH_BUILD)/released/synth.inputs: $(ECO_SOURCES) $(DONT_USE_LIST) $(VIEWS)/views.done FORCE
	@mkdir -p $(METAL_SYNTH_BUILD)/released
	@$(STAMP) $@ tools/synth_metal.tcl $(SDC) $(DONT_USE_LIST) $(MACRO_LIBS) $(ECO_RTL_FILES) TAPS=$(TAPS)

$(METAL_CHOICES): $(METAL_SYNTH_BUILD)/released/synth.inputs $(ECO_NETLIST)
	@echo "synthesis: $(TOP) with the release 1.2 patch, for its record of choices"
	@SYNTH_RUN=released SYNTH_TOP=$(TOP) SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_OUT=$(METAL_SYNTH_BUILD)/released/$(TOP).v \
	SYNTH_REPORTS=$(METAL_SYNTH_BUILD)/released/reports $(METAL_SYNTH_ENV) \
	$(call run_metal_synthesis,$(METAL_SYNTH_BUILD)/released/synth.log) || { tail -20 $(METAL_SYNTH_BUILD)/released/synth.log; exit 1; }
	@cmp -s $(METAL_SYNTH_BUILD)/released/$(TOP).v $(ECO_NETLIST) \
		|| { echo "metal-synth: the release 1.2 RTL no longer gives the released netlist $(ECO_NETLIST)"; rm -f $@; exit 1; }

# $(call metal_module,MODULE)
define metal_module
$(METAL_SYNTH_BUILD)/$(1)/synth.inputs: $(METAL_SOURCES) $(DONT_USE_LIST) FORCE
	@mkdir -p $(METAL_SYNTH_BUILD)/$(1)
	@$$(STAMP) $$@ tools/synth_metal.tcl $(DONT_USE_LIST) $(METAL_BUILD)/rtl/$(1).sv CELLS="$(METAL_CELLS_$(1))" \
		PERIOD=$(METAL_PERIOD_$(1))

$(METAL_SYNTH_BUILD)/$(1)/$(1).v: $(METAL_SYNTH_BUILD)/$(1)/synth.inputs
	@echo "synthesis: $(1) from the spare functions"
	@SYNTH_RUN=module SYNTH_TOP=$(1) SYNTH_FILES="$(METAL_BUILD)/rtl/$(1).sv" SYNTH_CELLS="$(METAL_CELLS_$(1))" \
	SYNTH_PERIOD="$(METAL_PERIOD_$(1))" SYNTH_OUT=$$@ \
	SYNTH_REPORTS=$(METAL_SYNTH_BUILD)/$(1)/reports $(METAL_SYNTH_ENV) \
	$$(call run_metal_synthesis,$(METAL_SYNTH_BUILD)/$(1)/synth.log) || { tail -20 $(METAL_SYNTH_BUILD)/$(1)/synth.log; exit 1; }
endef

$(foreach module,$(METAL_MODULES),$(eval $(call metal_module,$(module))))

$(METAL_SYNTH_BUILD)/synth.inputs: $(METAL_SOURCES) $(METAL_MODULE_NETLISTS) $(METAL_CHOICES) $(DONT_USE_LIST) $(VIEWS)/views.done FORCE
	@mkdir -p $(METAL_SYNTH_BUILD)
	@$(STAMP) $@ tools/synth_metal.tcl $(SDC) $(DONT_USE_LIST) $(MACRO_LIBS) $(METAL_RTL_FILES) $(METAL_MODULE_NETLISTS) \
		$(METAL_CHOICES) TAPS=$(TAPS)

$(METAL_NETLIST): $(METAL_SYNTH_BUILD)/synth.inputs
	@echo "synthesis: $(TOP) with the release 1.2 and 1.5 patches, TAPS=$(TAPS)"
	@SYNTH_RUN=design SYNTH_TOP=$(TOP) SYNTH_FILES="$(filter-out $(METAL_MODULES:%=$(METAL_BUILD)/rtl/%.sv),$(METAL_RTL_FILES))" \
	SYNTH_KEPT="$(METAL_MODULE_NETLISTS)" SYNTH_KEPT_CELLS="$(METAL_KEPT_CELLS)" SYNTH_LIKE=$(METAL_CHOICES) SYNTH_OUT=$@ SYNTH_REPORTS=$(METAL_SYNTH_BUILD)/reports \
	$(METAL_SYNTH_ENV) $(call run_metal_synthesis,$(METAL_SYNTH_BUILD)/synth.log) || { tail -20 $(METAL_SYNTH_BUILD)/synth.log; exit 1; }

# changed cones mapped onto the base revision's spares
metal-netlist: $(METAL_EDIT_BUILD)/edits.tcl

$(METAL_EDIT_BUILD)/edits.inputs: $(METAL_NETLIST) $(ECO_NETLIST) $(SPARE_FINAL_NETLIST) $(SPARE_FINAL_DEF) FORCE
	@mkdir -p $(METAL_EDIT_BUILD)
	@$(STAMP) $@ scripts/eco_netlist.py scripts/eco_spares.py $(METAL_NETLIST) $(ECO_NETLIST) $(SPARE_FINAL_NETLIST) \
		$(SPARE_FINAL_DEF) $(STD_LIB) $(DONT_USE_LIST) $(METAL_LEAF_TABLE) REACH=$(METAL_LEAF_REACH)

$(METAL_EDIT_BUILD)/edits.tcl: $(METAL_EDIT_BUILD)/edits.inputs
	$(PYTHON) scripts/eco_netlist.py --released $(ECO_NETLIST) --new $(METAL_NETLIST) --routed $(SPARE_FINAL_NETLIST) \
		--macro-liberty $(MACRO_LIBS) --liberty $(STD_LIB) --withdrawn $(CELL_BUILD)/withdrawn.txt --ignore-port scan_out \
		--substitution-share 0 --link-distance 500 --order leaf --anneal 100000 --drive-length 120 \
		--leaf-table $(METAL_LEAF_TABLE) --leaf-reach $(METAL_LEAF_REACH) --metal-only --spares-def $(SPARE_FINAL_DEF) --lef $(STD_LEF) --out $(METAL_EDIT_BUILD) \
		> $(METAL_EDIT_BUILD)/eco_netlist.log 2>&1 || { tail -20 $(METAL_EDIT_BUILD)/eco_netlist.log; exit 1; }

# The edit, route and finish stages of the base revision's metal-only flow
# take the change's edits from here.
$(METAL_BUILD)/edits.tcl: $(METAL_EDIT_BUILD)/edits.tcl
	cp $< $@

# The release 1.4 final DEF that make rebuilds must be the one that was signed
# off. Its digest comes from the release run of commit c694639, which built it
# from an empty build folder.
METAL_BASE_DIGEST = spare/release_1_4_final_def.sha256

.PHONY: metal-base-check

metal-base-check: $(SPARE_FINAL_DEF)
	@test -f $(METAL_BASE_DIGEST) || { echo "metal-base-check: $(METAL_BASE_DIGEST) is missing"; exit 1; }
	@expected=$$(cut -d' ' -f1 $(METAL_BASE_DIGEST)); built=$$(sha256sum $(SPARE_FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$expected" = "$$built" ]; then echo "metal-base-check: $(SPARE_FINAL_DEF) equals the release 1.4 record ($$built)"; \
	else echo "metal-base-check: $(SPARE_FINAL_DEF) is $$built, the release 1.4 record is $$expected"; exit 1; fi

# final views of release 1.5
METAL_FINAL_DEF = $(METAL_BUILD)/final.def
METAL_FINAL_GDS = $(METAL_BUILD)/final.gds
METAL_FINAL_NETLIST = $(METAL_BUILD)/final.v

.PHONY: metal-gds

metal-gds: $(METAL_FINAL_GDS)

ifneq ($(FINAL_GDS),$(METAL_FINAL_GDS))
$(METAL_FINAL_GDS): $(METAL_BUILD)/17_spare_finish.odb flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $(METAL_FINAL_DEF) --technology $(LAYER_MAP) --top $(TOP) --out $@ \
		--lef $(abspath $(TECH_LEF) $(STD_LEF) $(MACRO_LEFS)) --gds $(CELL_GDS) $(MACRO_GDS)
endif

# The change list names each spare of the change, what it stands for and how
# far it lies from what it meets, each flip-flop's leaf and chain place, and
# the nets routed. The hand-off carries the committed copy.
METAL_CHANGE_LIST = $(METAL_BUILD)/egret_cet_change_list.txt
METAL_CHANGE_LIST_COMMITTED = handoff/release_1_5/egret_cet_change_list.txt

.PHONY: metal-change-list metal-change-list-commit metal-change-list-check

metal-change-list: $(METAL_CHANGE_LIST)

$(METAL_CHANGE_LIST): $(METAL_BUILD)/17_spare_finish.odb scripts/change_list.py
	$(PYTHON) scripts/change_list.py --report $(METAL_EDIT_BUILD)/report.json --edited $(METAL_EDIT_BUILD)/edited.v \
		--def $(SPARE_FINAL_DEF) --nets $(METAL_BUILD)/metal_nets.txt --unloaded $(METAL_BUILD)/metal_unloaded_nets.txt \
		--flops $(METAL_BUILD)/metal_flops.txt \
		--release "Release 1.5" --out $@

metal-change-list-commit: $(METAL_CHANGE_LIST)
	@mkdir -p $(dir $(METAL_CHANGE_LIST_COMMITTED))
	cp $(METAL_CHANGE_LIST) $(METAL_CHANGE_LIST_COMMITTED)

metal-change-list-check: $(METAL_CHANGE_LIST)
	@cmp -s $(METAL_CHANGE_LIST) $(METAL_CHANGE_LIST_COMMITTED) \
		&& echo "metal-change-list-check: the change list equals $(METAL_CHANGE_LIST_COMMITTED)" \
		|| { echo "metal-change-list-check: $(METAL_CHANGE_LIST) differs from $(METAL_CHANGE_LIST_COMMITTED)"; exit 1; }

# Every standing net of the base revision keeps its pins and wiring, but for
# the nets that the change list names.
.PHONY: metal-standing-nets

metal-standing-nets: $(METAL_CHANGE_LIST)
	$(PYTHON) scripts/check_standing_nets.py --base $(SPARE_FINAL_DEF) --layout $(METAL_FINAL_DEF) \
		--change-list $(METAL_CHANGE_LIST)

# Sign-off's frozen table must name exactly the spare flip-flops that the
# change list reuses.
METAL_SIGNOFF_CONFIG ?= signoff/egret_cet_metal.toml

.PHONY: metal-frozen-list-check

metal-frozen-list-check: $(METAL_CHANGE_LIST)
	@named=$$(grep '^except = ' $(METAL_SIGNOFF_CONFIG) | grep -o 'spare_g[0-9]*_sdfrtp_[0-9]*' | sort); \
	used=$$(sed -n '/^# flip-flop /,/^# nets routed/p' $(METAL_CHANGE_LIST) | grep -v '^#' | cut -d' ' -f1 | sort); \
	if [ -n "$$used" ] && [ "$$named" = "$$used" ]; then \
		echo "metal-frozen-list-check: $(METAL_SIGNOFF_CONFIG) excepts the $$(echo $$used | wc -w) spare flip-flops of the change list"; \
	else echo "metal-frozen-list-check: $(METAL_SIGNOFF_CONFIG) excepts [$$named], the change list reuses [$$used]"; exit 1; fi
	@bound=$$(grep -A1 'figure = "nets_rerouted"' $(METAL_SIGNOFF_CONFIG) | sed -n 's/^max = //p'); \
	nets=$$(sed -n '/^# nets routed/,$$p' $(METAL_CHANGE_LIST) | grep -vc '^#'); \
	if [ -n "$$bound" ] && [ "$$bound" = "$$nets" ]; then \
		echo "metal-frozen-list-check: nets_rerouted is bounded by the $$nets nets of the change list"; \
	else echo "metal-frozen-list-check: nets_rerouted is bounded by [$$bound], the change list names $$nets nets"; exit 1; fi

# Sign-off's equiv compares the final netlist with the synthesized one. A
# fresh synthesis of the patched RTL rebuilds 11 of its 309 operators, the
# equalizer's product among them, whose two forms it cannot prove equal, so
# the reference is the released synthesized netlist with the change's cones
# put in by the ECO netlist script, which proves every endpoint it touches.
METAL_SYNTH_ECO = $(METAL_SYNTH_BUILD)/eco
METAL_SYNTH_REFERENCE = $(METAL_SYNTH_ECO)/edited.v

.PHONY: metal-synth-reference

metal-synth-reference: $(METAL_SYNTH_REFERENCE)

$(METAL_SYNTH_ECO)/edits.inputs: $(METAL_NETLIST) $(ECO_NETLIST) FORCE
	@mkdir -p $(METAL_SYNTH_ECO)
	@$(STAMP) $@ scripts/eco_netlist.py $(METAL_NETLIST) $(ECO_NETLIST) $(STD_LIB) $(DONT_USE_LIST)

$(METAL_SYNTH_REFERENCE): $(METAL_SYNTH_ECO)/edits.inputs
	$(PYTHON) scripts/eco_netlist.py --released $(ECO_NETLIST) --new $(METAL_NETLIST) --routed $(ECO_NETLIST) \
		--macro-liberty $(MACRO_LIBS) --liberty $(STD_LIB) --withdrawn $(CELL_BUILD)/withdrawn.txt \
		--substitution-share 0 --plain-flops --out $(METAL_SYNTH_ECO) \
		> $(METAL_SYNTH_ECO)/eco_netlist.log 2>&1 || { tail -20 $(METAL_SYNTH_ECO)/eco_netlist.log; exit 1; }
	@tail -1 $(METAL_SYNTH_ECO)/eco_netlist.log
