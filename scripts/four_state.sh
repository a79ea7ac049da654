#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 3 ]; then
  echo "usage: $0 OUT_DIR rtl|netlist FILE.."
  exit 2
fi
out=$1
kind=$2
shift 2

fail() {
  echo "four-state $kind: FAIL, $1"
  exit 1
}

[ -n "${SIM_CHECK_RUN:-}" ] || fail "SIM_CHECK_RUN is not set"
for file in "$@"; do
  [ -s "$file" ] || fail "no $file"
done
mkdir -p "$out"

log=$out/$kind.log
$SIM_CHECK_RUN "$kind" four_state_tb "$log" "$@" scripts/four_state_tb.sv
status=$?
grep -E "^[0-9.]+ ns: " "$log" | head -10
result=$(grep -E "^four-state: (PASS|FAIL)" "$log") || { tail -5 "$log"; fail "the simulation ended with status $status and no result"; }
echo "${result/four-state:/four-state $kind:}"
[ $status -eq 0 ] && [[ $result == *PASS* ]]
