# testbench runs, in Verilator and in the four-state simulator

BENCH_BUILD ?= build/bench
export BENCH_BUILD
BENCH_DIR := $(BENCH_BUILD)
BENCH_THREADS := 4
XCHECK_CASE ?= resets
XCHECK_WORDS ?= 400
XCHECK_BENCH ?= tb/egret_cet_xcheck_tb.sv

poppy_bench := poppy sim -f $(BENCH_DIR)/files.f --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	--threads $(BENCH_THREADS) --cache $(BENCH_DIR)/poppy

.PHONY: bench bench-four-state xcheck

bench:
	scripts/run_bench.sh

bench-four-state:
	scripts/run_bench.sh --files-only
	BENCH_COMMAND="$(poppy_bench) $(BENCH_TESTBENCH) --top egret_cet_tb" scripts/run_bench.sh

# the second run forces one macro select unknown and must be caught
xcheck:
	scripts/run_bench.sh --files-only
	$(poppy_bench) $(XCHECK_BENCH) --top egret_cet_xcheck_tb +test=$(XCHECK_CASE) +words=$(XCHECK_WORDS) \
		> $(BENCH_DIR)/logs/xcheck.log 2>&1; status=$$?; \
		grep -E '^xcheck|XCHECK|ERROR' $(BENCH_DIR)/logs/xcheck.log | head -20; \
		test $$status -eq 0 && grep -v '^poppy: ' $(BENCH_DIR)/logs/xcheck.log | tail -1 | grep -q '^XCHECK PASS$$'
	! $(poppy_bench) $(XCHECK_BENCH) --top egret_cet_xcheck_tb +test=$(XCHECK_CASE) +words=$(XCHECK_WORDS) \
		+xcheck_inject > $(BENCH_DIR)/logs/xcheck_inject.log 2>&1
	grep -q 'unknown control signal.*csb0 x' $(BENCH_DIR)/logs/xcheck_inject.log
	@echo "xcheck passed, and the select forced unknown was caught"
