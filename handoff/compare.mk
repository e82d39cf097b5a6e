# Read-back of the abstract and the timing models. The abstract is read alone
# with the technology LEF in a fresh router session and checked against the
# routed DEF and the pin file. The model of each corner and mode is timed in a
# fresh timer session inside a wrapper that connects every port, under the
# design's derate with the model excluded from it as the integration notes
# tell the chip, and compared port by port with flat timing of the routed
# netlist and parasitics under the block's own constraints. Bad cases must
# fail: the abstract with a pin removed or a layer renamed, the models of
# another layout of the block (the clock-tree database with estimated wires)
# in both modes, and a model that the design's derate reaches again.
VIEWS_CHECK = $(HANDOFF)/views_check
VIEWS_BAD_CORNER = $(firstword $(HANDOFF_CORNER_NAMES))

# Tolerance of the model against flat timing, derived in the integration
# notes (Timing models): optimistic by at most 5 ps in any figure, pessimistic
# by at most 10 ps, or by 1% of a hold or clock-to-output figure.
VIEWS_OPTIMISM = 0.005
VIEWS_PESSIMISM = 0.010
VIEWS_PESSIMISM_SHARE = 0.01

# $(call read_lef,LEF,LOG)
read_lef = VIEWS_TOP=$(TOP) VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(1) VIEWS_DEF=$(FINAL_DEF) \
	VIEWS_PINS=$(HANDOFF)/$(TOP)_pins.txt $(call run_layout,handoff/read_lef.tcl,$(2)) \
	&& grep -q "^read-lef: PASS$$" $(2) && ! grep -E "WARNING|ERROR" $(2)

# $(call port_table,TOP,LIBS,NETLIST,SPEF,SDC,NAME): NAME.txt and NAME.log
port_table = VIEWS_TOP=$(1) VIEWS_LIBS="$(2)" VIEWS_NETLIST=$(3) VIEWS_SPEF=$(4) VIEWS_SDC=$(5) VIEWS_OUT=$(6).txt \
	$(call run_timer,handoff/compare_views.tcl,$(6).log) \
	&& grep -q "^compare-views: [0-9]* ports of $(1) written$$" $(6).log && ! grep -E "^(Warning|Error)" $(6).log

# $(call compare_tables,CORNER,MODE,MODEL,FLAT)
compare_tables = $(PYTHON) handoff/compare_views.py compare --corner $(1) --mode $(2) --model $(3) --flat $(4) \
	--optimism $(VIEWS_OPTIMISM) --pessimism $(VIEWS_PESSIMISM) \
	--pessimism-share $(VIEWS_PESSIMISM_SHARE)

VIEWS_CHECK_SCRIPTS = handoff/compare_views.py handoff/compare_views.tcl handoff/read_lef.tcl handoff/cts_model.tcl \
	handoff/timing_model.tcl

views-check: $(HANDOFF)/handoff.done $(VIEWS_CHECK_SCRIPTS)
	@rm -rf $(VIEWS_CHECK) && mkdir -p $(VIEWS_CHECK)
	@passed=0; failed=0; \
	pass() { echo "views-check: $$1"; passed=$$((passed + 1)); }; \
	miss() { echo "views-check: $$1"; failed=$$((failed + 1)); }; \
	bad() { name=$$1; lib=$$2; sdc=$$3; dir=$$4; mkdir -p $$dir; \
		if ! $(call port_table,$(TOP)_wrapper,$$lib,$(VIEWS_CHECK)/$${corner}_$$mode/wrapper.v,,$$sdc,$$dir/model); then \
			miss "the bad case, $$name, has no model session, see $$dir/model.log"; \
		elif $(call compare_tables,$$corner,$$mode,$$dir/model.txt,$(VIEWS_CHECK)/$${corner}_$$mode/flat.txt) > $$dir/compare.txt; then \
			miss "the bad case, $$name, passed"; \
		elif grep -q "^$$corner $$mode: FAIL, [0-9]* figures outside the tolerance$$" $$dir/compare.txt; then \
			grep -E " ports, from |FAIL" $$dir/compare.txt; \
			pass "the bad case, $$name, failed as it must ($$(( $$(date +%s) - start )) s)"; \
		else miss "the bad case, $$name, failed for another reason, see $$dir/compare.txt"; fi; }; \
	start=$$(date +%s); \
	if $(call read_lef,$(HANDOFF)/$(TOP).lef,$(VIEWS_CHECK)/lef.log) > /dev/null; then \
		grep "^read-lef:" $(VIEWS_CHECK)/lef.log; pass "$(TOP).lef read clean"; \
	else grep "^read-lef:" $(VIEWS_CHECK)/lef.log; miss "$(TOP).lef FAILED, see $(VIEWS_CHECK)/lef.log"; fi; \
	awk '/^  PIN co_valid$$/ { skip = 1 } !skip { print } /^  END co_valid$$/ { skip = 0 }' \
		$(HANDOFF)/$(TOP).lef > $(VIEWS_CHECK)/missing_pin.lef; \
	sed '0,/^      LAYER met2 ;$$/s//      LAYER met6 ;/' $(HANDOFF)/$(TOP).lef > $(VIEWS_CHECK)/renamed_layer.lef; \
	for case in missing_pin renamed_layer; do \
		if cmp -s $(HANDOFF)/$(TOP).lef $(VIEWS_CHECK)/$$case.lef; then miss "the bad case $$case.lef equals the abstract"; \
		elif $(call read_lef,$(VIEWS_CHECK)/$$case.lef,$(VIEWS_CHECK)/$$case.log) > /dev/null; then miss "the bad case $$case.lef passed"; \
		elif grep -q -E "^read-lef: (co_valid of the pin file is missing|core_clk has no shape)$$" $(VIEWS_CHECK)/$$case.log; then \
			pass "the bad case $$case.lef failed as it must"; \
		else miss "the bad case $$case.lef failed for another reason, see $(VIEWS_CHECK)/$$case.log"; fi; \
	done; \
	echo "views-check: abstract $$(( $$(date +%s) - start )) s"; \
	for corner in $(HANDOFF_CORNER_NAMES); do \
		for mode in $(HANDOFF_MODES); do \
			start=$$(date +%s); \
			dir=$(VIEWS_CHECK)/$${corner}_$$mode; model=$(MODEL_NAME); \
			$(PYTHON) handoff/compare_views.py sessions --sdc $(HANDOFF)/$(TOP)_views_$${mode}_$$corner.sdc \
				--netlist $(HANDOFF)/$(TOP).v --top $(TOP) --out $$dir || { miss "$$corner $$mode sessions not written"; continue; }; \
			$(call port_table,$(TOP)_wrapper,$(HANDOFF)/$$model.lib,$$dir/wrapper.v,,$$dir/model.sdc,$$dir/model) \
				|| { miss "$$corner $$mode model session FAILED, see $$dir/model.log"; continue; }; \
			$(call port_table,$(TOP),$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS),$(HANDOFF)/$(TOP).v,$(HANDOFF)/$(TOP)_$$corner.spef,$$dir/flat.sdc,$$dir/flat) \
				|| { miss "$$corner $$mode flat session FAILED, see $$dir/flat.log"; continue; }; \
			if $(call compare_tables,$$corner,$$mode,$$dir/model.txt,$$dir/flat.txt) > $$dir/compare.txt; then \
				grep -E " ports, from " $$dir/compare.txt; pass "$$model.lib agrees with flat timing ($$(( $$(date +%s) - start )) s)"; \
			else grep -E " ports, from |: [a-z_]+(\[[0-9]+\])? [a-z]+ differs|timed in one|ports differ|no port has|^compare_views" $$dir/compare.txt; \
				miss "$$model.lib FAILED, see $$dir/compare.txt"; fi; \
		done; \
	done; \
	corner=$(VIEWS_BAD_CORNER); \
	for mode in $(HANDOFF_MODES); do \
		start=$$(date +%s); \
		dir=$(VIEWS_CHECK)/cts_$$mode; mkdir -p $$dir; \
		if ! test -f $(VIEWS_CHECK)/$${corner}_$$mode/flat.txt; then miss "the $$mode bad case has no flat timing of $$corner"; \
		elif ! test -f $(FLOW_BUILD)/9_cts.odb; then miss "the bad case has no clock-tree database $(FLOW_BUILD)/9_cts.odb"; \
		elif ! STD_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib VIEWS_SDC=$(HANDOFF)/$(TOP)_views_$${mode}_$$corner.sdc \
			VIEWS_OUT=$$dir/$(TOP)_cts.lib $(call run_layout,handoff/cts_model.tcl,$$dir/model_written.log); then \
			miss "the bad case's $$mode model was not written, see $$dir/model_written.log"; \
		else bad "the clock-tree database's $$mode model" $$dir/$(TOP)_cts.lib $(VIEWS_CHECK)/$${corner}_$$mode/model.sdc $$dir; fi; \
	done; \
	start=$$(date +%s); mode=func; \
	if test -f $(VIEWS_CHECK)/$${corner}_$$mode/flat.txt; then \
		bad "the func model derated again by the design's derate" $(HANDOFF)/$(call model_name,func,$(VIEWS_BAD_CORNER)).lib \
			$(VIEWS_CHECK)/$${corner}_$$mode/derated_twice.sdc $(VIEWS_CHECK)/derated_twice; \
	else miss "the bad case derated twice has no flat timing of $$corner"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
