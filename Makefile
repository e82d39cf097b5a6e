PYTHON ?= python3
TAPS ?= 12
SIGNOFF_CONFIG ?= signoff/egret_cet.toml

# Release 1.6 is the design that make builds: the released rtl/ and tb/ with
# the patches of eco/release.mk. Releases 1.1 to 1.5 build at commit 4f18750.
DESIGN_JSON ?= eco/design_1_6.json
DESIGN_SOURCES ?= build/release/sources.done
export BENCH_DESIGN ?= $(DESIGN_JSON)
export BENCH_TESTBENCH ?= build/release/tb/egret_cet_tb.sv

.DEFAULT_GOAL := all

include flow.mk
include tools/bench.mk
include tools/scan.mk
include power.mk
include eco/release.mk
include spare/layout.mk
include spare/report.mk
include flow/dft.mk
include flow/kept.mk
include tests/fifo_reset.mk

.PHONY: all ci model-test cases cases-check signoff-bench picture

all: place

# reference model
model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

cases:
	$(PYTHON) -m model.generate

# the committed cases must be what the generator writes
cases-check:
	rm -rf build/cases_check
	$(PYTHON) -m model.generate --folder build/cases_check
	@for case in build/cases_check/*.vec; do \
		cmp -s $$case tests/cases/$$(basename $$case) || { echo "cases-check: $$(basename $$case) differs from its generator"; exit 1; }; \
	done
	@echo "cases-check: $$(ls build/cases_check/*.vec | wc -l) cases equal their generator's output"

# sign-off's function checks on the RTL, coverage from RTL freeze on
signoff-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

ci:
	scripts/ci.sh

# layout picture for the README, from the placed DEF
picture: $(PLACED_DEF)
	$(PYTHON) scripts/layout_picture.py --def $(PLACED_DEF) --out runs/placement.png \
		--lef $(STD_LEF) $(MACRO_LEFS)

# survivors of sign-off's mutant check, each proved at the ports of its unit
MUTANT_DRAWS ?= build/mutants_proof/so build/mutants_proof/so2
MUTANT_REVISION ?= HEAD

.PHONY: mutants-proof mutants-draws mutants-prove slicer-test

mutants-proof: mutants-draws
	$(MAKE) mutants-prove

mutants-draws:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,mutants -j 2 --out build/mutants_proof/so
	signoff run $(SIGNOFF_CONFIG) --only lock,design,mutants -j 2 --seed 2 --out build/mutants_proof/so2

mutants-prove:
	$(PYTHON) scripts/prove_mutants.py $(addprefix --signoff ,$(MUTANT_DRAWS)) --revision $(MUTANT_REVISION) --jobs 4

# the slicer at a level with bit 15 set, on the RTL and on a copy without that bit
SLICER_BUILD := build/mutants_proof/slicer
SLICER_FILES := rtl/egret_pkg.sv rtl/egret_multiplier.sv
SLICER_VERILATOR := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module egret_slicer_tb

slicer-test:
	rm -rf $(SLICER_BUILD) && mkdir -p $(SLICER_BUILD)
	$(SLICER_VERILATOR) -Mdir $(SLICER_BUILD)/rtl -o slicer $(SLICER_FILES) rtl/egret_equalizer.sv tb/egret_slicer_tb.sv > $(SLICER_BUILD)/build.log 2>&1
	$(SLICER_BUILD)/rtl/slicer | tee $(SLICER_BUILD)/rtl.log | grep -q "^SLICER PASS"
	sed "s/(boundary_q\[k\] ? level_scaled\[k\] : 17'd0)/(boundary_q[k] ? level_scaled[k] \& 17'h17fff : 17'd0)/" rtl/egret_equalizer.sv > $(SLICER_BUILD)/egret_equalizer.sv
	! cmp -s rtl/egret_equalizer.sv $(SLICER_BUILD)/egret_equalizer.sv
	$(SLICER_VERILATOR) -Mdir $(SLICER_BUILD)/mutant -o slicer $(SLICER_FILES) $(SLICER_BUILD)/egret_equalizer.sv tb/egret_slicer_tb.sv > $(SLICER_BUILD)/build_mutant.log 2>&1
	! $(SLICER_BUILD)/mutant/slicer > $(SLICER_BUILD)/mutant.log 2>&1
	grep -q "weight 0" $(SLICER_BUILD)/mutant.log
	@echo "slicer-test: the level-7 cell is decided at weight 128, and the copy without bit 15 fails"
