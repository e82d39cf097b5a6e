# patched copies of the released sources
ECO_BUILD = build/eco
ECO_DESIGN ?= eco/design.json
ECO_RTL_PATCH ?= eco/rtl.patch
ECO_TB_PATCH ?= eco/tb.patch
ECO_SOURCES = $(ECO_BUILD)/sources.done
ECO_RTL_FILES := $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))" 2>/dev/null)
ECO_BENCH_FILE = $(ECO_BUILD)/tb/egret_cet_tb.sv

.PHONY: eco-sources eco-bench

eco-sources: $(ECO_SOURCES)

$(ECO_BUILD)/sources.inputs: FORCE
	@$(STAMP) $@ $(sort $(shell find rtl tb -type f)) $(ECO_RTL_PATCH) $(ECO_TB_PATCH)

# A hunk that needs fuzz fails, so that a patch never lands on moved lines.
$(ECO_SOURCES): $(ECO_BUILD)/sources.inputs
	@rm -f $@
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-sources: no RTL files in $(ECO_DESIGN)"; exit 1; }
	rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/tb
	mkdir -p $(ECO_BUILD)
	cp -R rtl tb $(ECO_BUILD)/
	@for patch_file in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
		echo "patch -p1 < $$patch_file"; \
		patch -p1 --batch --forward --fuzz=0 -d $(ECO_BUILD) < $$patch_file \
			|| { echo "eco-sources: $$patch_file does not apply cleanly to rtl/ and tb/"; exit 1; }; \
	done
	@leftover=$$(find $(ECO_BUILD)/rtl $(ECO_BUILD)/tb -name '*.rej' -o -name '*.orig'); \
	test -z "$$leftover" || { echo "eco-sources: the patches left $$leftover"; exit 1; }
	@for file in $(ECO_RTL_FILES) $(ECO_BENCH_FILE); do \
		test -f $$file || { echo "eco-sources: $$file, named in $(ECO_DESIGN), is missing"; exit 1; }; \
	done
	@touch $@

$(ECO_RTL_FILES) $(ECO_BENCH_FILE): $(ECO_SOURCES)

# every run of the ECO's design description, on the patched copies
eco-bench: $(ECO_SOURCES)
	BENCH_DESIGN=$(ECO_DESIGN) BENCH_TESTBENCH=$(ECO_BENCH_FILE) BENCH_BUILD=$(ECO_BUILD)/bench scripts/run_bench.sh
