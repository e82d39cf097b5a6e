# Release 1.6: the release 1.2 and 1.5 patches, then the release 1.6 mends,
# applied to copies of the released sources
RELEASE_BUILD = build/release
RELEASE_DESIGN ?= eco/design_1_6.json
RELEASE_PATCHES = eco/rtl.patch eco/tb.patch eco/loss_count_rtl.patch eco/loss_count_tb.patch \
	eco/release_1_6_rtl.patch eco/release_1_6_tb.patch
RELEASE_SOURCES = $(RELEASE_BUILD)/sources.done
RELEASE_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(RELEASE_DESIGN)'))['files']))" 2>/dev/null)
RELEASE_BENCH_FILE = $(RELEASE_BUILD)/tb/egret_cet_tb.sv

.PHONY: release-sources release-bench

release-sources: $(RELEASE_SOURCES)

$(RELEASE_BUILD)/sources.inputs: FORCE
	@mkdir -p $(RELEASE_BUILD)
	@$(STAMP) $@ $(sort $(shell find rtl tb -type f)) $(RELEASE_PATCHES)

# A hunk that needs fuzz fails, so that a patch never lands on moved lines.
$(RELEASE_SOURCES): $(RELEASE_BUILD)/sources.inputs
	@rm -f $@
	@test -n "$(RELEASE_RTL_FILES)" || { echo "release-sources: no RTL files in $(RELEASE_DESIGN)"; exit 1; }
	rm -rf $(RELEASE_BUILD)/rtl $(RELEASE_BUILD)/tb
	cp -R rtl tb $(RELEASE_BUILD)/
	@for patch_file in $(RELEASE_PATCHES); do \
		echo "patch -p1 < $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 -d $(RELEASE_BUILD) < $$patch_file \
			|| { echo "release-sources: $$patch_file does not apply cleanly after the ones before it"; exit 1; }; \
	done
	@leftover=$$(find $(RELEASE_BUILD)/rtl $(RELEASE_BUILD)/tb -name '*.rej' -o -name '*.orig'); \
	test -z "$$leftover" || { echo "release-sources: the patches left $$leftover"; exit 1; }
	@for file in $(RELEASE_RTL_FILES) $(RELEASE_BENCH_FILE); do \
		test -f $$file || { echo "release-sources: $$file, named in $(RELEASE_DESIGN), is missing"; exit 1; }; \
	done
	@touch $@

$(RELEASE_RTL_FILES) $(RELEASE_BENCH_FILE): $(RELEASE_SOURCES)

# every run of the release 1.6 design description, on the patched copies
release-bench: $(RELEASE_SOURCES)
	BENCH_DESIGN=$(RELEASE_DESIGN) BENCH_TESTBENCH=$(RELEASE_BENCH_FILE) BENCH_BUILD=$(RELEASE_BUILD)/bench scripts/run_bench.sh
