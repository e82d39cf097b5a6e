# Mask list of release 1.5: an XOR of its GDS with release 1.4's, layer by
# layer, in which only mcon, met1 to met4 and the vias between them may
# differ. The target reads finished layouts and never rebuilds them.

MASK_BASE_GDS ?= $(SPARE_FINAL_GDS)
MASK_NEW_GDS ?= $(METAL_FINAL_GDS)
MASK_LIST_OUT ?= $(METAL_BUILD)/masks/mask_list.rst
MASK_LAYER_PROPERTIES = $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

mask_list = $(KLAYOUT_PYTHON) scripts/mask_list.py --layer-properties $(MASK_LAYER_PROPERTIES) --threads $(THREADS)

.PHONY: mask-list mask-list-test

mask-list:
	$(mask_list) --base $(MASK_BASE_GDS) --new $(MASK_NEW_GDS) --out $(MASK_LIST_OUT)

# The test layouts are written at test time: a metal-only change must pass,
# a copy with one cell moved must fail on that cell's base layers, the full
# XOR must give the same result as the one limited to the changed area, and
# a missing layout must fail.
MASK_CASE = tests/cases/mask_list
MASK_TEST_BUILD ?= $(METAL_BUILD)/masks/test
MASK_METAL_DIFFER = mcon met1 via met2 via2 met3
MASK_MOVED_LAYERS = prBoundary nwell diff psdm nsdm poly licon1 li1

# $(call mask_case,NAME,OPTIONS)
mask_case = $(mask_list) --base $(MASK_TEST_BUILD)/base.gds --new $(MASK_TEST_BUILD)/$(1).gds \
	--out $(MASK_TEST_BUILD)/$(1)$(2).rst $(2) > $(MASK_TEST_BUILD)/$(1)$(2).log 2> $(MASK_TEST_BUILD)/$(1)$(2).err

# $(call mask_same,NAME): the limited and the full XOR list the same layers and failures
mask_same = { grep -E "^mask_list: (differ|equal|in neither):" $(MASK_TEST_BUILD)/$(1).log; cat $(MASK_TEST_BUILD)/$(1).err; } \
	> $(MASK_TEST_BUILD)/$(1).summary; \
	{ grep -E "^mask_list: (differ|equal|in neither):" $(MASK_TEST_BUILD)/$(1)--full.log; cat $(MASK_TEST_BUILD)/$(1)--full.err; } \
	| diff $(MASK_TEST_BUILD)/$(1).summary - \
	|| { echo "mask-list-test: the full XOR of $(1).gds differs from the limited one"; exit 1; }

mask-list-test:
	@rm -rf $(MASK_TEST_BUILD) && mkdir -p $(MASK_TEST_BUILD)
	@$(KLAYOUT_PYTHON) $(MASK_CASE)/make_cases.py --out $(MASK_TEST_BUILD)
	@status=0; $(call mask_case,metal) || status=$$?; \
		test $$status -eq 0 \
		&& grep -qxF "mask_list: differ: $(MASK_METAL_DIFFER)" $(MASK_TEST_BUILD)/metal.log \
		&& grep -qx "mask_list: PASS, no base layer differs, table in .*" $(MASK_TEST_BUILD)/metal.log \
		|| { cat $(MASK_TEST_BUILD)/metal.log $(MASK_TEST_BUILD)/metal.err; \
			echo "mask-list-test: the metal-only change ended with status $$status or other layers than $(MASK_METAL_DIFFER)"; exit 1; }
	@echo "mask-list-test: the metal-only change passes with $(MASK_METAL_DIFFER) differing"
	@status=0; $(call mask_case,moved) || status=$$?; \
		test $$status -eq 1 || { cat $(MASK_TEST_BUILD)/moved.log $(MASK_TEST_BUILD)/moved.err; \
			echo "mask-list-test: the moved cell ended with status $$status, not 1"; exit 1; }
	@for layer in $(MASK_MOVED_LAYERS); do \
		grep -qE "^mask_list: base layer $$layer differs, [0-9]+ shapes, [0-9.]+ um2, first difference at \(.*\) to \(.*\)$$" \
			$(MASK_TEST_BUILD)/moved.err || { cat $(MASK_TEST_BUILD)/moved.err; echo "mask-list-test: the moved cell's $$layer is not named"; exit 1; }; \
	done
	@test $$(wc -l < $(MASK_TEST_BUILD)/moved.err) -eq $(words $(MASK_MOVED_LAYERS)) \
		|| { cat $(MASK_TEST_BUILD)/moved.err; echo "mask-list-test: the moved cell fails on other layers than $(MASK_MOVED_LAYERS)"; exit 1; }
	@echo "mask-list-test: the moved cell fails with exit 1 on $(MASK_MOVED_LAYERS)"
	@$(call mask_case,metal,--full); $(call mask_case,moved,--full); true
	@$(call mask_same,metal)
	@$(call mask_same,moved)
	@echo "mask-list-test: the full XOR gives the same layers and failures for both"
	@status=0; $(call mask_case,missing) || status=$$?; \
		test $$status -eq 2 || { cat $(MASK_TEST_BUILD)/missing.err; echo "mask-list-test: a missing layout ended with status $$status, not 2"; exit 1; }
	@echo "mask-list-test: a missing layout fails with exit 2"
	@echo "4 passed, 0 failed"
