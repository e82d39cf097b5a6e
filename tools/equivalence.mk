# equivalence of the placed netlist with the RTL, scan_en held at 0 and the
# scan outputs left out
EQUIV_BUILD = $(FLOW_BUILD)/equivalence
empty :=
space := $(empty) $(empty)
comma := ,
JOB_LIBS = $(subst $(space),$(comma)$(space),$(foreach lib,$(STD_LIB) $(abspath $(MACRO_LIBS)),'$(lib)'))

equivalence: $(EQUIV_BUILD)/equivalence.pass

$(EQUIV_BUILD)/equivalence.inputs: $(PLACED_NETLIST) $(NETLIST) FORCE
	@test -n "$(RTL_FILES)" || { echo "flow: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@$(STAMP) $@ $(PLACED_NETLIST) $(RTL_FILES) tools/eqcheck.yaml tools/strip_ports.py TAPS=$(TAPS)

$(EQUIV_BUILD)/equivalence.pass: $(EQUIV_BUILD)/equivalence.inputs
	@rm -rf $(EQUIV_BUILD)/work && mkdir -p $(EQUIV_BUILD)/work/in
	$(call run_reference,$(TOP),$(EQUIV_BUILD)/work/in/reference.v,-G TAPS=$(TAPS) $(RTL_FILES))
	$(PYTHON) tools/strip_ports.py --port scan_out $(PLACED_NETLIST) $(EQUIV_BUILD)/work/in/placed.v
	cp -r $(SYNTH_BUILD)/reports/stages $(EQUIV_BUILD)/work/in/stages
	sed -e "s|@LIBS@|$(JOB_LIBS)|" \
		-e "s|@THREADS@|$(THREADS)|" tools/eqcheck.yaml > $(EQUIV_BUILD)/work/job.yaml
	@start=$$(date +%s); cd $$(realpath $(EQUIV_BUILD)/work) && $(call run_equivalence,job.yaml,eqcheck.log) \
		|| { tail -20 eqcheck.log; exit 1; }; \
		echo $$(( $$(date +%s) - start )) > eqcheck.seconds
	@tail -3 $(EQUIV_BUILD)/work/eqcheck.log
	@touch $@
