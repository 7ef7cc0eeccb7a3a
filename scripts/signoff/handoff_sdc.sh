#!/usr/bin/env bash
# Each level's hand-off SDC read alone at every mode and corner that sign-off timed, one sta session each
set -uo pipefail

cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
work="${HANDOFF_SDC_BUILD:-build/handoff_sdc}"
lane_handoff="${LANE_HANDOFF:-build/xtc_lane/views}"
top_handoff="${TOP_HANDOFF:-build/xtc_top/handoff}"
expected="func/FF func/SS func/TT shift/FF shift/SS shift/TT"
mkdir -p "$work"

failed=0
for level in xtc_lane xtc_top; do
  if [ "$level" = xtc_lane ]; then handoff=$lane_handoff; else handoff=$top_handoff; fi
  timing=build/signoff/$level/timing
  timed=$(cd "$timing" 2>/dev/null && ls -d */* 2>/dev/null | sort | tr '\n' ' ')
  if [ "${timed% }" != "$expected" ]; then
    echo "handoff_sdc $level: sign-off's timing in $timing covers '${timed% }', the check expects '$expected' FAIL"
    failed=1
    continue
  fi
  for run in $expected; do
    mode=${run%/*}
    corner=${run#*/}
    log="$work/$level.$mode.$corner.log"
    LEVEL=$level MODE=$mode CORNER=$corner HANDOFF=$handoff LANE_VIEWS=$lane_handoff \
      SIGNOFF_TIMING=$timing/$mode/$corner WORK=$work \
      timeout 1800 sta -exit -no_init -no_splash -threads 1 scripts/signoff/handoff_sdc.tcl > "$log" 2>&1
    status=$?
    grep -E "^handoff_sdc" "$log"
    if [ $status -ne 0 ] || ! grep -qE "^handoff_sdc $level $mode $corner: .* pass$" "$log"; then
      grep -qE "^handoff_sdc $level $mode $corner: .* FAIL$" "$log" || \
        echo "handoff_sdc $level $mode $corner: no result (exit status $status), see $log FAIL"
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "HANDOFF SDC PASS"
else
  echo "HANDOFF SDC FAIL"
fi
exit $failed
