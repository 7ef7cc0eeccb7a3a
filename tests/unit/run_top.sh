#!/bin/bash
# Unit bench of the spine slice: builds with Verilator and runs against the model's deltas.
# Run from the repository root. MEMORIES may name other SRAM wrapper and model files.
set -euo pipefail

root=$(pwd)
work=${WORK:-$root/build/unit_top}
memories=${MEMORIES:-"$root/rtl/mem/trace_ram.sv $root/rtl/mem/acc_regfile.sv $root/sim/fakeram_256x128.sv $root/sim/fakeregfile_128x64.sv"}

mkdir -p "$work"
python3 tests/unit/slice_vectors.py "$work"

sources="rtl/xtc_pkg.sv rtl/top/result_queue.sv rtl/top/shot_queue.sv rtl/top/reference_reader.sv"
sources="$sources rtl/top/accumulator.sv rtl/top/update_sequencer.sv rtl/top/spine_slice.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module spine_slice_tb \
  -Mdir "$work/obj" $sources $memories tests/unit/clock_gate_model.sv tests/unit/spine_slice_tb.sv > "$work/build.log"

cd "$work"
./obj/Vspine_slice_tb | tee run.log
# Verilator prints its own report after the bench's verdict
! grep -q '^FAIL' run.log
grep -q '^PASS spine_slice' run.log
