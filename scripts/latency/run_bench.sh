#!/usr/bin/env bash
# Latency bench of one revision

set -euo pipefail

design=$1
work=$2
root=$(cd "$(dirname "$0")/../.." && pwd)
name=$(basename "$work")
cd "$root"

# Read the sources from the revision's design file
test -s "$design" || { echo "latency $name: no design file $design"; exit 1; }
files=$(jq -r '(.files + .bench.files) | join(" ")' "$design")
includes=$(jq -r '.bench.inc | map("-I" + .) | join(" ")' "$design")
top=$(jq -r '.bench.top' "$design")
period=$(jq -r '.clocks[0].period_ns' "$design")

# Build the bench as the sign-off bench does, but without optimization
# An optimized build of the bench's long test process takes minutes, and the
# run itself takes about a second either way.
echo "latency $name: building $top from $design"
rm -rf "$work"
mkdir -p "$work"
verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
    --top-module "$top" --prefix Vbench -o bench --output-groups 2 --output-split-cfuncs 1000 \
    --Mdir "$work/obj" $includes scripts/mutant_equiv/icg_model.v $files > "$work/build.log" 2>&1 \
    || { grep -m 5 "%Error" "$work/build.log"; echo "latency $name: Verilator failed, see $work/build.log"; exit 1; }
make -s -C "$work/obj" -f Vbench.mk -j 2 OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 OBJCACHE= >> "$work/build.log" 2>&1 \
    || { echo "latency $name: compile failed, see $work/build.log"; exit 1; }

# Run the latency test with the seed and clock of the sign-off bench
echo "latency $name: running +test=latency"
"$work/obj/bench" +verilator+seed+1 +test=latency +period_ns="$period" > "$work/run.log" 2>&1 || true
grep -E "^(LATENCY|LAST_BEAT) " "$work/run.log" | sed "s/^/latency $name: /"
if ! grep -q "^BENCH PASS" "$work/run.log" || grep -q "BENCH FAIL" "$work/run.log"; then
    grep -m 3 -E "ERROR|BENCH FAIL" "$work/run.log" || true
    echo "latency $name: the bench did not pass, see $work/run.log"
    exit 1
fi
echo "latency $name: bench passed, log in $work/run.log"
