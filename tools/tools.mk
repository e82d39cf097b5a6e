# Tool commands of the flow. Everything that names a tool stays in this folder.
#   synthesis       gatesyn, with tools/synth.tcl
#   layout          laypnr, running the Tcl stages in flow/
#   equivalence     gatesyn ref and eqcheck, with the job in tools/eqcheck.yaml
#   hand-off        openroad for parasitics and standalone SDC, as sign-off
#                   runs them, laypnr for the views, and sta for the check of
#                   each SDC and each timing model

THREADS ?= 8

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck

# $(call run_synthesis,LOG)
run_synthesis = $(SYNTH_TOOL) tools/synth.tcl > $(1) 2>&1

# $(call run_metal_synthesis,LOG), the release 1.5 runs that SYNTH_RUN picks
run_metal_synthesis = $(SYNTH_TOOL) tools/synth_metal.tcl > $(1) 2>&1

# $(call run_unit_count,LOG)
run_unit_count = $(SYNTH_TOOL) tools/synth_units.tcl > $(1) 2>&1

# $(call run_layout,SCRIPT,LOG)
run_layout = $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null 2>&1

# $(call run_picture,SCRIPT,LOG)
run_picture = QT_QPA_PLATFORM=offscreen openroad -exit -no_splash $(1) > $(2) 2>&1

# $(call run_signoff_timer,SCRIPT,LOG)
run_signoff_timer = openroad -exit -no_init -no_splash -threads $(THREADS) $(1) > $(2) 2>&1

# $(call run_timer,SCRIPT,LOG)
run_timer = sta -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1

# $(call run_reference,TOP,OUT,FILES)
run_reference = $(SYNTH_TOOL) ref --top $(1) --lib $(STD_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
	--threads $(THREADS) --remove-port scan_out -o $(2) $(3)

# $(call run_equivalence,JOB,LOG)
run_equivalence = $(EQUIV_TOOL) --config $(1) > $(2) 2>&1

FLOW_HOOKS = $(CURDIR)/tools/hooks
export FLOW_HOOKS

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version; $(EQUIV_TOOL) --version

# commands that the landing checks call
CHECK_COMMANDS = $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) poppy verilator yosys openroad signoff

.PHONY: tools-present
tools-present:
	@for command in $(CHECK_COMMANDS); do \
		command -v $$command > /dev/null || { echo "tools: $$command is not installed"; exit 1; }; \
	done
	@echo "tools: $(CHECK_COMMANDS) present"
