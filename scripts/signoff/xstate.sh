#!/usr/bin/env bash
# Four-state simulation of xtc_top in Icarus: no control output unknown after reset
set -euo pipefail

usage="usage: scripts/signoff/xstate.sh [--x-input cmd_valid|cmd_data|res_ready]"
x_input=""
while [ $# -gt 0 ]; do
  case "$1" in
    --x-input) x_input="${2:?$usage}"; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done

cd "$(dirname "$0")/../.."
build="${XSTATE_BUILD:-build/xstate}"
mkdir -p "$build"

# The kit ships clock gate models for RVT only, and their function runs on the timing
# checks' delayed nets, which Icarus leaves undriven. tests/xstate has LVT models instead.
sources=(rtl/xtc_pkg.sv rtl/common/*.sv rtl/mem/*.sv rtl/lane/*.sv rtl/top/*.sv sim/*.sv
         tests/xstate/icg_model.sv tests/xstate/xstate_tb.sv)
for file in "${sources[@]}"; do
  [ -f "$file" ] || { echo "xstate: missing $file"; echo "XSTATE FAIL"; exit 1; }
done

# compile
if ! iverilog -g2012 -s xstate_tb -o "$build/xstate.vvp" "${sources[@]}" > "$build/compile.log" 2>&1; then
  grep -v -e "^$" -e "constant selects in always_" "$build/compile.log" | head -20
  echo "xstate: iverilog failed, see $build/compile.log"
  echo "XSTATE FAIL"
  exit 1
fi

# run
plusargs=()
[ -n "$x_input" ] && plusargs+=("+x_input=$x_input")
status=0
vvp -n "$build/xstate.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
grep -E "^(cycle|xstate) " "$build/run.log" || true

verdict=$(grep -E "^XSTATE (PASS|FAIL)$" "$build/run.log" | tail -1 || true)
if [ "$status" -ne 0 ] || [ -z "$verdict" ]; then
  echo "xstate: the simulation ended without a verdict (exit $status), see $build/run.log"
  echo "XSTATE FAIL"
  exit 1
fi
echo "$verdict"
[ "$verdict" = "XSTATE PASS" ]
