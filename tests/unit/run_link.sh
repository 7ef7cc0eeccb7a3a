#!/bin/sh
# Elastic buffer unit test in Verilator and Icarus
set -eu
cd "$(dirname "$0")/../.."

build="${BUILD_DIR:-build/unit}/link"
seeds="${SEEDS:-1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16}"
sources="rtl/common/synchronizer.sv rtl/lane/elastic_buffer.sv tests/unit/elastic_buffer_tb.sv"
mkdir -p "$build"
failed=0

# Verilator, every flop starting from a random value
verilator --binary --timing --no-sched-zero-delay -Wno-lint -Wno-style \
    --timescale 1ps/1ps --x-assign unique --x-initial unique -j 2 \
    --top-module elastic_buffer_tb --Mdir "$build/verilator" -o elastic_buffer_tb \
    $sources > "$build/verilator.log" 2>&1 || { cat "$build/verilator.log"; exit 1; }

for seed in $seeds; do
    log="$build/verilator_$seed.log"
    "$build/verilator/elastic_buffer_tb" +seed="$seed" +verilator+rand+reset+2 \
        +verilator+seed+"$seed" > "$log" 2>&1 || true
    grep -q "^PASS" "$log" || { failed=1; grep "ERROR\|FAIL" "$log" | head -5; }
    grep "^elastic_buffer\|^PASS\|^FAIL" "$log"
done

# The bench must fail when it loses one word itself.
log="$build/verilator_broken.log"
"$build/verilator/elastic_buffer_tb" +seed=1 +break_word=1000 > "$log" 2>&1 || true
if grep -q "^FAIL" "$log"; then
    echo "broken run fails as it must"
else
    echo "broken run did not fail"
    failed=1
fi

# Icarus, four-state from an unknown start
iverilog -g2012 -s elastic_buffer_tb -o "$build/elastic_buffer_tb.vvp" $sources
for seed in 1 2 3; do
    log="$build/icarus_$seed.log"
    vvp -n "$build/elastic_buffer_tb.vvp" +seed="$seed" > "$log" 2>&1 || true
    grep -q "^PASS" "$log" || { failed=1; grep "ERROR\|FAIL" "$log" | head -5; }
    grep "^PASS\|^FAIL" "$log" | sed 's/^/icarus: /'
done

if [ "$failed" -eq 0 ]; then
    echo "PASS elastic buffer unit test"
else
    echo "FAIL elastic buffer unit test"
    exit 1
fi
