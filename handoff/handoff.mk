# Hand-off views: GDS, netlists and abstract, the pin file, and for each corner
# the parasitics with the RC rules that sign-off times that corner with, and
# for each mode a standalone SDC and a Liberty view. From release 1.3 on the
# views also hold the capture modes and the scan chain description. Parasitics and SDC come
# from sign-off's timer, the views from the layout tool, each in a session of
# its own with one corner loaded.
HANDOFF = build/handoff
RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
CUT_LEF = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
HANDOFF_CORNERS = ss_100C_1v60:max tt_025C_1v80:nom ff_n40C_1v95:min
HANDOFF_CORNER_NAMES = $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair))))
HANDOFF_MODES ?= func shift
HANDOFF_SCAN_CHAINS ?= 0
HANDOFF_SCRIPTS = handoff/views.tcl handoff/timing_model.tcl handoff/parasitics.tcl handoff/constraints.tcl \
	handoff/pin_file.py

# timing model of a mode and corner: egret_cet_CORNER.lib in func mode and
# egret_cet_MODE_CORNER.lib in the others
# $(call model_name,MODE,CORNER)
model_name = $(TOP)_$(if $(filter func,$(1)),,$(1)_)$(2)
# the same in a recipe's loop, from the shell variables mode and corner
MODEL_NAME = $(TOP)_$$(test $$mode = func || echo $${mode}_)$$corner

# The abstract, the timing models and the pin file are committed here beside
# their generator. Sign-off's rebuilt check compares the committed abstract and
# models with those just built, and handoff-check the pin file.
COMMITTED_VIEWS = $(TOP).lef $(TOP)_pins.txt $(if $(filter 1,$(HANDOFF_SCAN_CHAINS)),$(TOP)_scan_chains.txt) \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNER_NAMES),$(call model_name,$(mode),$(corner)).lib))
COMMITTED_PINS = $(TOP)_pins.txt

# The resets assert asynchronously and are released through synchronizers
# inside the block. Their bound of 12.5 ns ignores clock latency, which a
# timing model can't hold: written as setup arcs it would let a release arrive
# up to 4.9 ns later than the block allows. The models therefore carry no reset
# arc, and the integration notes give the bound. In shift and atspeed both
# resets are held inactive by case analysis, and the slow capture models carry
# no reset arc either; the integration notes give the tester's reset timing.
VIEWS_RESET_EXCEPTION = set_false_path -from [get_ports {core_rst_n in_rst_n}]

# A release's views: the routed database they come from, and the folder where
# its abstract, models and pin file are committed (release 1.2's ECO layout
# sets both, see eco/layout.mk).
HANDOFF_LAYOUT ?= $(FLOW_BUILD)/11_finish.odb
HANDOFF_COMMITTED ?= handoff

handoff: $(HANDOFF)/handoff.done

$(HANDOFF)/handoff.done: $(HANDOFF_LAYOUT) $(FINAL_GDS) $(HANDOFF_SCRIPTS) $(SDC) $(wildcard $(FLOW_HOOKS)/handoff.tcl)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(FINAL_GDS) $(HANDOFF)/$(TOP).gds
	cp $(FINAL_NETLIST) $(HANDOFF)/$(TOP).v
	$(PYTHON) handoff/pin_file.py --def $(FINAL_DEF) --out $(HANDOFF)/$(TOP)_pins.txt
	$(if $(filter 1,$(HANDOFF_SCAN_CHAINS)),$(PYTHON) scripts/scan_shift.py $(if $(HANDOFF_SPARES),--spares '$(HANDOFF_SPARES)') describe --netlist $(FINAL_NETLIST) \
		--liberty $(STD_LIB) --out $(HANDOFF)/$(TOP)_scan_chains.txt)
	@export HANDOFF_DIR=$(HANDOFF) HANDOFF_DEF=$(FINAL_DEF); \
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%:*}; \
		echo "handoff: $$corner parasitics with the $${pair#*:} rules"; \
		HANDOFF_CORNER=$$corner HANDOFF_RULES=$(RC_RULES).$${pair#*:}.calibre HANDOFF_CUT_LEF=$(CUT_LEF) \
		$(call run_signoff_timer,handoff/parasitics.tcl,$(HANDOFF)/$${corner}_parasitics.log) \
			|| { grep -E "Error|ERROR" $(HANDOFF)/$${corner}_parasitics.log | tail -5; exit 1; }; \
		for mode in $(HANDOFF_MODES); do \
			HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib $(SRAM_LIBS)" \
			$(call run_signoff_timer,handoff/constraints.tcl,$(HANDOFF)/$${corner}_$$mode.log) \
				|| { grep -E "Error|ERROR" $(HANDOFF)/$${corner}_$$mode.log | tail -5; exit 1; }; \
			grep "^handoff:" $(HANDOFF)/$${corner}_$$mode.log; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			views=$(HANDOFF)/$(TOP)_views_$${mode}_$$corner.sdc; \
			{ grep -v "^set_driving_cell" $(HANDOFF)/$(TOP)_$${mode}_$$corner.sdc; echo "$(VIEWS_RESET_EXCEPTION)"; } > $$views; \
			echo "handoff: $$corner $$mode view $(MODEL_NAME).lib"; \
			STD_LIB=$(LIB_DIR)/sky130_fd_sc_hd__$$corner.lib HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_SDC=$$views \
			HANDOFF_ABSTRACT=$$(test $$corner$$mode = tt_025C_1v80func && echo 1 || echo 0) \
			$(call run_layout,handoff/views.tcl,$(HANDOFF)/$${corner}_$${mode}_view.log) \
				|| { grep -E "Error|ERROR" $(HANDOFF)/$${corner}_$${mode}_view.log | tail -5; exit 1; }; \
			grep "^views:" $(HANDOFF)/$${corner}_$${mode}_view.log; \
		done; \
	done
	@ls $(HANDOFF)
	@touch $@

# copies the views just built over the committed ones, after a layout change
handoff-commit: $(HANDOFF)/handoff.done
	@mkdir -p $(HANDOFF_COMMITTED)
	@for view in $(COMMITTED_VIEWS); do cp $(HANDOFF)/$$view $(HANDOFF_COMMITTED)/$$view; echo "$(HANDOFF_COMMITTED)/$$view"; done

# Each standalone SDC is read in a fresh timer session with the hand-off
# netlist, the corner's Liberty and parasitics and no project file. A warning or
# an error fails, so an object that matches nothing or a command that the timer
# can't read is caught. The bad cases, the working SDC among them, must fail.
# $(call check_sdc,SDC,SPEF,CORNER,LOG)
check_sdc = HANDOFF_SDC=$(1) HANDOFF_SPEF=$(2) HANDOFF_NETLIST=$(HANDOFF)/$(TOP).v \
	HANDOFF_LIBS="$(LIB_DIR)/sky130_fd_sc_hd__$(3).lib $(SRAM_LIBS)" $(call run_timer,handoff/check_sdc.tcl,$(4)) \
	&& grep -q "^handoff-check: read$$" $(4) && ! grep -E "^(Warning|Error)" $(4)
HANDOFF_BAD_CASES = tests/cases/handoff_missing_port.sdc tests/cases/handoff_unread_command.sdc $(SDC)

handoff-check: $(HANDOFF)/handoff.done handoff/check_sdc.tcl
	@rm -rf $(HANDOFF)/check && mkdir -p $(HANDOFF)/check
	@passed=0; failed=0; \
	for pair in $(HANDOFF_CORNERS); do \
		corner=$${pair%:*}; \
		for mode in $(HANDOFF_MODES); do \
			name=$(TOP)_$${mode}_$$corner; \
			if $(call check_sdc,$(HANDOFF)/$$name.sdc,$(HANDOFF)/$(TOP)_$$corner.spef,$$corner,$(HANDOFF)/check/$$name.log); then \
				echo "handoff-check: $$name.sdc read clean, $$(grep WNS $(HANDOFF)/check/$$name.log | cut -d' ' -f2-)"; passed=$$((passed + 1)); \
			else echo "handoff-check: $$name.sdc FAILED, see $(HANDOFF)/check/$$name.log"; failed=$$((failed + 1)); fi; \
		done; \
	done; \
	for case in $(HANDOFF_BAD_CASES); do \
		name=$$(basename $$case .sdc); \
		if $(call check_sdc,$$case,,ss_100C_1v60,$(HANDOFF)/check/$$name.log) > /dev/null; then \
			echo "handoff-check: the bad case $$name passed"; failed=$$((failed + 1)); \
		else echo "handoff-check: the bad case $$name failed as it must"; passed=$$((passed + 1)); fi; \
	done; \
	if cmp -s $(HANDOFF)/$(COMMITTED_PINS) $(HANDOFF_COMMITTED)/$(COMMITTED_PINS); then echo "handoff-check: $(HANDOFF_COMMITTED)/$(COMMITTED_PINS) equals the pin file just built"; passed=$$((passed + 1)); \
	else echo "handoff-check: $(HANDOFF_COMMITTED)/$(COMMITTED_PINS) differs from the pin file just built"; failed=$$((failed + 1)); fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# read-back of the abstract and the timing models
include handoff/compare.mk
