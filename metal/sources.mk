# Release 1.5: the release 1.2 patches and then LOSS_COUNT's, applied to
# copies of the released sources
METAL_BUILD = build/metal
METAL_DESIGN ?= eco/design_1_5.json
METAL_PATCHES = eco/rtl.patch eco/tb.patch eco/loss_count_rtl.patch eco/loss_count_tb.patch
METAL_SOURCES = $(METAL_BUILD)/sources.done
METAL_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(METAL_DESIGN)'))['files']))" 2>/dev/null)
METAL_BENCH_FILE = $(METAL_BUILD)/tb/egret_cet_tb.sv

.PHONY: metal-sources metal-bench

metal-sources: $(METAL_SOURCES)

$(METAL_BUILD)/sources.inputs: FORCE
	@mkdir -p $(METAL_BUILD)
	@$(STAMP) $@ $(sort $(shell find rtl tb -type f)) $(METAL_PATCHES)

# A hunk that needs fuzz fails, so that a patch never lands on moved lines.
$(METAL_SOURCES): $(METAL_BUILD)/sources.inputs
	@rm -f $@
	@test -n "$(METAL_RTL_FILES)" || { echo "metal-sources: no RTL files in $(METAL_DESIGN)"; exit 1; }
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/tb
	cp -R rtl tb $(METAL_BUILD)/
	@for patch_file in $(METAL_PATCHES); do \
		echo "patch -p1 < $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 -d $(METAL_BUILD) < $$patch_file \
			|| { echo "metal-sources: $$patch_file does not apply cleanly after the ones before it"; exit 1; }; \
	done
	@leftover=$$(find $(METAL_BUILD)/rtl $(METAL_BUILD)/tb -name '*.rej' -o -name '*.orig'); \
	test -z "$$leftover" || { echo "metal-sources: the patches left $$leftover"; exit 1; }
	@for file in $(METAL_RTL_FILES) $(METAL_BENCH_FILE); do \
		test -f $$file || { echo "metal-sources: $$file, named in $(METAL_DESIGN), is missing"; exit 1; }; \
	done
	@touch $@

$(METAL_RTL_FILES) $(METAL_BENCH_FILE): $(METAL_SOURCES)

# every run of the release 1.5 design description, on the patched copies
metal-bench: $(METAL_SOURCES)
	BENCH_DESIGN=$(METAL_DESIGN) BENCH_TESTBENCH=$(METAL_BENCH_FILE) BENCH_BUILD=$(METAL_BUILD)/bench scripts/run_bench.sh
