#!/usr/bin/env bash
# Flat timing of both levels in every mode at SS and FF, one sta session each
set -uo pipefail

cd "$(dirname "$0")/../.."
export FLAT_BUILD="${FLAT_BUILD:-build/flat_timing}"
mkdir -p "$FLAT_BUILD"

failed=0
for mode in func shift; do
  for corner in SS FF; do
    log="$FLAT_BUILD/$mode.$corner.log"
    MODE=$mode CORNER=$corner sta -exit -no_init -no_splash -threads 2 scripts/signoff/flat_timing.tcl > "$log" 2>&1
    status=$?
    grep -E "^flat" "$log"
    if [ $status -ne 0 ]; then
      grep -qE "^flat " "$log" || { grep -E "^(Error|flat_timing)" "$log" | tail -3; echo "flat $mode $corner: no result, see $log FAIL"; }
      failed=1
    fi
  done
done

if [ $failed -eq 0 ]; then
  echo "FLAT TIMING PASS"
else
  echo "FLAT TIMING FAIL"
fi
exit $failed
