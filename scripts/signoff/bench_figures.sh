#!/usr/bin/env bash
# Shot-end latency and vector cycles of every lane, from the bench's latency and workload runs
#
# usage: scripts/signoff/bench_figures.sh
set -uo pipefail

cd "$(dirname "$0")/../.."
build="${BENCH_BUILD:-build/bench_figures}"
mkdir -p "$build"

latency_limit=24
vector_limit=34
period_ns=0.9412

# Sources as designs/xtc_top.json lists them. signoff brings its own models of kit cells, so
# the clock gate model of the four-state run stands in for the ICG cells here.
sources=(rtl/xtc_pkg.sv rtl/common/*.sv rtl/mem/*.sv rtl/lane/*.sv rtl/top/*.sv sim/*.sv
         tests/xstate/icg_model.sv tb/xtc_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "bench_figures: missing $file"; echo "BENCH FIGURES FAIL"; exit 1; }
done

# build
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
     --top-module xtc_tb -Mdir "$build/obj" -o xtc_tb "${sources[@]}" > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -10
  echo "bench_figures: verilator failed, see $build/build.log"
  echo "BENCH FIGURES FAIL"
  exit 1
fi

failed=0
run() {
  local test=$1 log="$build/$1.log" status=0
  "$build/obj/xtc_tb" "+test=$test" "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  if [ $status -ne 0 ] || grep -q "^BENCH FAIL" "$log" || ! grep -q "^BENCH PASS$" "$log"; then
    echo "bench_figures: run $test did not pass (exit $status), see $log"
    failed=1
    return 1
  fi
}

# shot-end latency per lane
if run latency; then
  lanes=$(grep -cE "^lane [0-7]: shot-end latency [0-9]+ core cycles$" "$build/latency.log")
  if [ "$lanes" -ne 8 ]; then
    echo "bench_figures: the latency run gave $lanes of 8 lanes"
    failed=1
  fi
  while read -r _ lane _ _ cycles _; do
    verdict=pass
    [ "$cycles" -le $latency_limit ] || { verdict=FAIL; failed=1; }
    echo "bench shot_latency lane ${lane%:} $cycles core cycles, limit $latency_limit $verdict"
  done < <(grep -E "^lane [0-7]: shot-end latency [0-9]+ core cycles$" "$build/latency.log")
fi

# vector cycles per lane
if run workload; then
  lanes=$(grep -cE "^lane [0-7]: [0-9]+ windows, [0-9.]+ core cycles per vector$" "$build/workload.log")
  if [ "$lanes" -ne 8 ]; then
    echo "bench_figures: the workload run gave $lanes of 8 lanes"
    failed=1
  fi
  while read -r _ lane windows _ cycles _; do
    verdict=pass
    awk -v cycles="$cycles" -v limit=$vector_limit 'BEGIN { exit !(cycles <= limit) }' || { verdict=FAIL; failed=1; }
    echo "bench vector_cycles lane ${lane%:} $cycles core cycles over $windows windows, limit $vector_limit $verdict"
  done < <(grep -E "^lane [0-7]: [0-9]+ windows, [0-9.]+ core cycles per vector$" "$build/workload.log")
fi

if [ $failed -eq 0 ]; then
  echo "BENCH FIGURES PASS"
else
  echo "BENCH FIGURES FAIL"
fi
exit $failed
