#!/usr/bin/env bash
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
mkdir -p "$build/logs"

# design description and testbench, which BENCH_DESIGN and BENCH_TESTBENCH can replace
design=${BENCH_DESIGN:-design.json}
testbench=${BENCH_TESTBENCH:-tb/egret_cet_tb.sv}
for file in ${BENCH_DESIGN:-} ${BENCH_TESTBENCH:-}; do
  [ -f "$file" ] || { echo "missing file $file"; exit 1; }
done

cells=${PDK_ROOT:?PDK_ROOT is not set}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog

# file list, which BENCH_FILES can replace
if [ -n "${BENCH_FILES:-}" ]; then
  design_files=$BENCH_FILES
elif [ -f "$design" ]; then
  design_files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") || exit 1
else
  design_files="rtl/egret_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/egret_pkg.sv$' | tr '\n' ' ')"
fi
for file in $design_files; do
  [ -f "$file" ] || { echo "missing design file $file"; exit 1; }
done
{
  for file in $design_files; do echo "$file"; done
  echo "$macros/sky130_sram_2kbyte_1rw1r_32x512_8.v"
  echo "$macros/sky130_sram_1kbyte_1rw1r_32x256_8.v"
  echo "-v $cells/primitives.v"
  echo "-v $cells/sky130_fd_sc_hd.v"
} > "$build/files.f"
[ "${1:-}" = "--files-only" ] && exit 0
filter=${1:-}

# runs and the first clock's period
runs_file=$build/runs.txt
if [ -f "$design" ] && python3 -c 'import json,sys; sys.exit(0 if (json.load(open(sys.argv[1])).get("bench") or {}).get("plusargs") else 1)' "$design"; then
  python3 -c 'import json,sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design" > "$runs_file"
  period=$(python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
else
  cat > "$runs_file" <<'EOF'
+test=frames +gaps=10
+test=pilots +sink=random +seed=3
+test=backtoback +sink=random +seed=5
+test=config +gaps=30 +sink=random +seed=7
+test=restart +phase=6
+test=input_reset +fill_at_cut +phase=3
+test=resets
+test=stagger +stagger +phase=5 +ready_within=16
+test=random_start +random_start +seed=11 +verilator+rand+reset+2
+test=doppler
+test=workload +sink=workload
+test=pilots_tracking +then=sparse_acquisition
EOF
  period=12.5
fi
extra=""
[ -n "${BENCH_CASES:-}" ] && extra="+cases=$BENCH_CASES"

# build, unless BENCH_COMMAND gives another simulator's command line
if [ -z "${BENCH_COMMAND:-}" ]; then
  start=$(date +%s.%N)
  verilator --binary --timing -j 4 --x-initial unique --x-assign unique --timescale 1ns/1ps \
    -DFUNCTIONAL -DUNIT_DELAY= -Wno-fatal -Wno-lint -Wno-style \
    --top egret_cet_tb -Mdir "$build/verilator" -o egret_cet_tb \
    -f "$build/files.f" "$testbench" > "$build/logs/build.log" 2>&1 \
    || { tail -30 "$build/logs/build.log"; echo "bench build failed"; exit 1; }
  printf 'build %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
  command="$build/verilator/egret_cet_tb +verilator+quiet +verilator+error+limit+100"
else
  command=$BENCH_COMMAND
fi

# runs, with a name filter as the first argument
failed=0
total=0
printf '%-70s %8s  %s\n' run seconds result
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  case "$plusargs" in *"$filter"*) ;; *) continue ;; esac
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$(echo "$name" | tr '=,/' '-_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  $command $plusargs $extra +period_ns=$period 2>&1 \
    | grep -v -E '^ *[0-9]+ (Reading|Writing) ' > "$log"
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v -E '^- |^[a-z]+: (warning|note)' "$log" | tail -1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|ERROR:' "$log"; then
    result=pass
  else
    result="FAIL (exit $status): $(grep -m1 -E '%Error|ERROR|BENCH FAIL' "$log" | cut -c1-200)"
    failed=1
  fi
  figure=$(grep -m1 '^FIGURE' "$log" || true)
  printf '%-70s %8.1f  %s %s\n' "$name" "$seconds" "$result" "$figure"
done < "$runs_file"
printf 'all runs %.1f s\n' "$total"
exit $failed
