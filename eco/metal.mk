# Metal-only mode of the ECO netlist script on a small base with four spare
# groups: a change that maps onto spares must give its expected figures and no
# added or removed cell, and a gate and a flop that no free spare within the
# distance can take must each be refused with their own line.
ECO_METAL_CASE = tests/cases/eco_metal
ECO_METAL_TEST = $(ECO_BUILD)/metal_test
ECO_METAL_GATE_REFUSED = eco_netlist: metal-only: no free xor2 within 120 um of eco_45_ (nearest spare_g001_xor2_1 at 159.5 um)
ECO_METAL_FLOP_REFUSED = eco_netlist: metal-only: no free sdfrtp within 120 um of r7$$_DFF_PN0_ (nearest spare_g002_sdfrtp_1 at 167.6 um)

check_metal_report = $(PYTHON) scripts/check_metal_report.py

# $(call eco_metal_case,NAME,PATCHED,OPTIONS)
eco_metal_case = $(PYTHON) scripts/eco_netlist.py --routed $(ECO_METAL_CASE)/routed.v --new $(ECO_METAL_CASE)/$(2) \
	--liberty $(STD_LIB) --withdrawn $(CELL_BUILD)/withdrawn.txt --metal-only --spares-def $(ECO_METAL_CASE)/base.def \
	--lef $(STD_LEF) --out $(ECO_METAL_TEST)/$(1) $(3) > $(ECO_METAL_TEST)/$(1).log 2> $(ECO_METAL_TEST)/$(1).err

# $(call eco_metal_refused,NAME,PATCHED,LINE)
define eco_metal_refused
	@status=0; $(call eco_metal_case,$(1),$(2)) || status=$$?; \
	test $$status -eq 1 || { echo "eco-metal-test: $(2) ended with status $$status, not 1"; cat $(ECO_METAL_TEST)/$(1).err; exit 1; }
	@test $$(wc -l < $(ECO_METAL_TEST)/$(1).err) -eq 1 && grep -qxF '$(3)' $(ECO_METAL_TEST)/$(1).err \
		|| { echo "eco-metal-test: $(2) was refused for another reason:"; cat $(ECO_METAL_TEST)/$(1).err; exit 1; }
	@test ! -e $(ECO_METAL_TEST)/$(1)/edits.tcl || { echo "eco-metal-test: $(2) wrote edits"; exit 1; }
endef

.PHONY: eco-metal-test

eco-metal-test: $(CELL_BUILD)/withdrawn.txt
	@rm -rf $(ECO_METAL_TEST) && mkdir -p $(ECO_METAL_TEST)
	@$(call eco_metal_case,maps,patched_maps.v) || { cat $(ECO_METAL_TEST)/maps.log $(ECO_METAL_TEST)/maps.err; exit 1; }
	@$(check_metal_report) compare $(ECO_METAL_TEST)/maps/report.json $(ECO_METAL_CASE)/expected.json \
		|| { echo "eco-metal-test: the report differs from $(ECO_METAL_CASE)/expected.json in the keys above"; exit 1; }
	@! grep -E "^eco_(cell|remove) " $(ECO_METAL_TEST)/maps/edits.tcl \
		|| { echo "eco-metal-test: the metal-only edits add or remove cells"; exit 1; }
	@grep -q "^eco_reuse " $(ECO_METAL_TEST)/maps/edits.tcl || { echo "eco-metal-test: the edits reuse no spare"; exit 1; }
	@$(call eco_metal_case,non_scan,patched_maps.v,--non-scan-flops) \
		|| { cat $(ECO_METAL_TEST)/non_scan.log $(ECO_METAL_TEST)/non_scan.err; exit 1; }
	@! grep "^eco_flop " $(ECO_METAL_TEST)/non_scan/edits.tcl \
		&& $(check_metal_report) non-scan $(ECO_METAL_TEST)/non_scan/report.json --count 2 \
		|| { echo "eco-metal-test: --non-scan-flops left a flop in a chain or gave no coverage figure"; exit 1; }
	$(call eco_metal_refused,gate,patched_xor.v,$(ECO_METAL_GATE_REFUSED))
	$(call eco_metal_refused,flop,patched_flops.v,$(ECO_METAL_FLOP_REFUSED))
	@$(call eco_metal_case,link,patched_xor.v,--link-distance 200 --order leaf) \
		|| { echo "eco-metal-test: the xor2 between two new flops does not map with links of 200 um"; \
		cat $(ECO_METAL_TEST)/link.err; exit 1; }
	@used=$$($(check_metal_report) spares-used $(ECO_METAL_TEST)/maps/report.json) || exit 1; \
		echo "eco-metal-test: the change maps onto $$used spares with no cell added or removed, two flops stay out of the chains on request,"
	@echo "eco-metal-test: and an xor2 between two new flops 172 um apart and a third flop of the slow clock are refused;"
	@echo "eco-metal-test: the xor2 maps once links between spares of the change may run 200 um"
