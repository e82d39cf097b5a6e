PYTHON ?= python3
TAPS ?= 12
SIGNOFF_CONFIG ?= signoff/egret_cet.toml

.DEFAULT_GOAL := all

include flow.mk
include tools/bench.mk
include tools/scan.mk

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
