#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 2 ]; then
  echo "usage: $0 DESIGN_JSON OUT_DIR [MODEL_FILE..]"
  exit 2
fi
design=$1
out=$2
shift 2
threads=${CHECK_THREADS:-4}

fail() {
  echo "loop check: FAIL, $1"
  exit 1
}

[ -f "$design" ] || fail "no $design"
for model in "$@"; do
  [ -f "$model" ] || fail "no $model"
done
mkdir -p "$out"

# sources and workload run of the bench
bench=$(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
print(bench["top"])
print(" ".join(bench["plusargs"]))
print(" ".join(design["files"] + bench["files"]))
' "$design") || fail "cannot read the bench from $design"
top=$(sed -n 1p <<< "$bench")
plusargs=$(sed -n 2p <<< "$bench")
sources=$(sed -n 3p <<< "$bench")
grep -q "det_loop_check.sv" <<< "$sources" || fail "the design's sources have no det_loop_check"

# build with assertions on, and the counter bound into the loop check
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module "$top" -Mdir "$out/obj" -o bench \
    "$@" $sources scripts/loop_check_count.sv > "$out/build.log" 2>&1 \
    || fail "the bench did not build (see $out/build.log)"

timeout 1200 "$out/obj/bench" $plusargs > "$out/run.log" 2>&1
status=$?
grep -E "Assertion failed|%Error" "$out/run.log" | head -5
[ $status -eq 124 ] && fail "the workload run timed out"
grep -q "Assertion failed" "$out/run.log" && fail "an assertion fired (see $out/run.log)"
[ $status -eq 0 ] || fail "the workload run ended with status $status (see $out/run.log)"
grep -q "^BENCH PASS" "$out/run.log" || fail "the workload run did not print BENCH PASS"

# every assertion's condition was met at least once
counts=$(grep -m1 "^LOOP CHECK subcarriers=" "$out/run.log") || fail "the loop check printed no counts"
for key in subcarriers writes second_reads third_reads drains results; do
  value=$(sed -n "s/.* $key=\([0-9][0-9]*\).*/\1/p" <<< "$counts")
  [ -n "$value" ] || fail "unparsed counts: $counts"
  [ "$value" -gt 0 ] || fail "the condition of an assertion was never met ($key=0)"
  declare "$key=$value"
done
figure=$(grep -m1 "^FIGURE cycles_per_vector" "$out/run.log" | awk '{print $3}')
echo "loop check: PASS, $subcarriers subcarriers, $writes iterate writes, $second_reads and $third_reads reads at" \
     "iterations 2 and 3, $drains drain reads and $results result cycles checked, no assertion fired," \
     "${figure:-no} cycles per vector"
