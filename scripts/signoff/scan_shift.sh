#!/usr/bin/env bash
# Scan shift simulation through every chain of the lane and top netlists
#
# usage: scripts/signoff/scan_shift.sh [xtc_lane] [xtc_top]
# LANE_NETLIST and TOP_NETLIST override the flow's final netlists.
set -uo pipefail

cd "$(dirname "$0")/../.."
build="${SCAN_BUILD:-build/scan_shift}"
threads="${SCAN_THREADS:-2}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
lane_netlist="${LANE_NETLIST:-build/xtc_lane/results/asap7/xtc_lane/eco/6_final.v}"
top_netlist="${TOP_NETLIST:-build/xtc_top/eco/results/6_final.v}"
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(xtc_lane xtc_top)
mkdir -p "$build"

fail() {
  echo "scan_shift: $*"
  echo "SCAN SHIFT FAIL"
  exit 1
}

for tool in python3 yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# cell models
# The kit's Liberty gives every combinational cell, flop and latch a behavioural model. It
# has no function for the clock gates, which tests/scan models instead.
liberty=()
for group in AO OA SIMPLE INVBUF; do
  for flavour in LVT SLVT; do
    liberty+=("$kit"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib.gz)
  done
done
for flavour in LVT SLVT; do
  liberty+=("$kit"/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib)
done
macro_liberty=("$kit"/lib/NLDM/fakeram_256x128.lib "$kit"/lib/NLDM/fakeregfile_128x64.lib)
for file in "${liberty[@]}" "${macro_liberty[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
cell_script="read_liberty -ignore_miss_func ${liberty[*]}; write_verilog -noattr $build/cells.v"
if ! yosys -q -l "$build/cells.log" -p "$cell_script" > /dev/null 2>&1; then
  fail "yosys could not model the kit's cells, see $build/cells.log"
fi

verdict=0
for level in "${levels[@]}"; do
  case "$level" in
    xtc_lane)
      netlists=("$lane_netlist")
      models=()
      order=()
      ;;
    xtc_top)
      # Each chain enters its own lane straight from its scan_in port, as in the RTL.
      netlists=("$top_netlist" "$lane_netlist")
      models=(sim/fakeram_256x128.sv sim/fakeregfile_128x64.sv)
      order=(--head "g_lane[{index}].u_lane")
      ;;
    *)
      fail "unknown level $level"
      ;;
  esac
  work="$build/$level"
  mkdir -p "$work"
  echo "$level: ${netlists[*]}"
  missing=0
  for file in "${netlists[@]}" "${models[@]}" tests/scan/*.sv tests/scan/trace_chains.py; do
    [ -f "$file" ] || { echo "$level: missing $file"; missing=1; }
  done
  if [ "$missing" -ne 0 ]; then
    echo "$level: FAIL"
    verdict=1
    continue
  fi

  # chain length and parity from the netlist
  rm -f "$work/plusargs"
  python3 tests/scan/trace_chains.py --liberty "${liberty[@]}" "${macro_liberty[@]}" \
    --netlist "${netlists[@]}" --top "$level" "${order[@]}" --plusargs "$work/plusargs" > "$work/trace.txt" 2>&1
  traced=$?
  grep -v "^chain " "$work/trace.txt" | sed "s/^/$level: /"
  if [ ! -s "$work/plusargs" ]; then
    echo "$level: the netlist could not be traced, FAIL"
    verdict=1
    continue
  fi

  # Filler and tap cells have no pins and no Liberty model, so they get empty modules.
  awk '$3 == "();" && $1 ~ /^[A-Za-z]/ { print $1 }' "${netlists[@]}" | sort -u |
    awk '{ print "module " $1 "; endmodule" }' > "$work/physical.v"

  # build
  bench=tests/scan/${level#xtc_}_shift_tb.sv
  if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
       --top-module "$(basename "$bench" .sv)" -Mdir "$work/obj" -o shift \
       "$build/cells.v" "$work/physical.v" tests/scan/clock_gate_cells.sv "${models[@]}" "${netlists[@]}" \
       tests/scan/chain_shift.sv "$bench" > "$work/build.log" 2>&1; then
    grep -E "%Error" "$work/build.log" | head -10
    echo "$level: verilator failed, see $work/build.log, FAIL"
    verdict=1
    continue
  fi

  # shift
  "$work/obj/shift" $(cat "$work/plusargs") +seed="${SCAN_SEED:-1}" > "$work/shift.log" 2>&1
  grep -E "^chain [0-9]+: (the output|no delay)" "$work/shift.log" | sed "s/^/$level: /"

  # per chain: traced length and latches, simulated verdict
  awk -v level="$level" '
    FILENAME == ARGV[1] && /^chain [0-9]+: .*(PASS|FAIL)$/ { verdict[$2 + 0] = $NF }
    FILENAME == ARGV[2] && /^chain [0-9]+ / {
      detail = substr($0, index($0, ": ") + 2)
      result = ($2 in verdict && detail !~ /^untraced/) ? verdict[$2] : "FAIL"
      print level " " $0 ", " result
    }' "$work/shift.log" "$work/trace.txt"
  if ! grep -q "^SCAN SHIFT PASS$" "$work/shift.log" || [ "$traced" -ne 0 ]; then
    if ! grep -q "^SCAN SHIFT " "$work/shift.log"; then
      echo "$level: the simulation ended without a verdict, see $work/shift.log"
    fi
    echo "$level: FAIL"
    verdict=1
  else
    echo "$level: PASS"
  fi
done

if [ "$verdict" -eq 0 ]; then
  echo "SCAN SHIFT PASS"
else
  echo "SCAN SHIFT FAIL"
fi
exit "$verdict"
