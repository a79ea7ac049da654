#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [+PLUSARGS..]"
  exit 2
fi
out=$1
shift
threads=${CHECK_THREADS:-4}

fail() {
  echo "symbol port bench: FAIL, $1"
  exit 1
}

[ $# -gt 0 ] || fail "no runs given"
mkdir -p "$out"

# build with assertions on, from the bench's file list
rm -rf "$out/obj"
timeout 1200 verilator --binary --timing --assert --timescale 1ns/1ps -j "$threads" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module sym_port_tb -Mdir "$out/obj" -o bench -f tb/sym_port_tb.f > "$out/build.log" 2>&1 \
    || fail "the bench did not build (see $out/build.log)"

# every run passes on its own
for run in "$@"; do
  name=${run#+test=}
  timeout 600 "$out/obj/bench" "$run" +period_ns=0.889 > "$out/$name.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$name timed out"
  grep -q "Assertion failed\|BENCH FAIL\|%Error" "$out/$name.log" && fail "$name failed (see $out/$name.log)"
  [ $status -eq 0 ] || fail "$name ended with status $status (see $out/$name.log)"
  # the simulator adds its own report lines, each starting with "- ", after the bench's last line
  [ "$(grep -v "^- " "$out/$name.log" | tail -1)" = "BENCH PASS" ] || fail "$name did not end on BENCH PASS (see $out/$name.log)"
  echo "$name: $(grep -m1 'FIGURE' "$out/$name.log" || echo passed)"
done
echo "symbol port bench: PASS, $# runs"
