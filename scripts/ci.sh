#!/usr/bin/env bash
# runs every landing check, continues after a failure, and ends on a count
set -u -o pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(
  "model unit tests|make model-test"
  "cases equal their generator|make cases-check"
  "own checks fail on bad inputs|make test-checks"
  "release sources from the patches|make release-sources"
  "sign-off lock, design, bench, coverage and mutants|make signoff-bench"
  "FIFO reset test fails before the mend and passes after it|make fifo-reset-test"
  "standing-net check fails on a rerouted net|make standing-nets-test"
  "bench runs in the four-state simulator|make bench-four-state"
  "control outputs known after each reset|make xcheck"
  "flow through placement|make place"
  "placed floorplan and scan targets|make check-floorplan"
  "no withdrawn cell in the netlists|make check-withdrawn"
  "scan shift check fails on broken chains|make scan-shift-test"
  "DFT rule check fails on its bad case|make dft-check-test"
  "mode table fails without capture figures|make mode-table-test"
  "kept storage check fails on its bad cases|make kept-storage-test"
  "kept storage takes no asynchronously reset enable, placed netlist|make kept-storage-check KEPT_NETLIST=build/flow/egret_cet_placed.v"
  "placed netlist equal to the RTL|make equivalence"
  "early sign-off on the placed layout|make early"
)

passed=0
failed=0
for step in "${steps[@]}"; do
  name=${step%%|*}
  command=${step#*|}
  log=build/ci/$(echo "$name" | tr ' ,' '__').log
  start=$(date +%s)
  if bash -c "$command" > "$log" 2>&1; then
    status=PASS
    passed=$((passed + 1))
  else
    status=FAIL
    failed=$((failed + 1))
  fi
  echo "$status  $name ($(( $(date +%s) - start )) s)"
  if [ $status = FAIL ]; then
    tail -30 "$log"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
