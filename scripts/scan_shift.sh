#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 OUT_DIR TOP_NETLIST TILE_NETLIST MODEL_FILE.."
  exit 2
fi
out=$1
top_netlist=$2
tile_netlist=$3
shift 3

fail() {
  echo "scan shift: FAIL, $1"
  exit 1
}

[ -n "${SIM_CHECK_RUN:-}" ] || fail "SIM_CHECK_RUN is not set"
for file in "$top_netlist" "$tile_netlist" "$@"; do
  [ -s "$file" ] || fail "no $file"
done
mkdir -p "$out"

# length and inversions of every chain, traced through the netlists
python3 scripts/scan_chains.py "$top_netlist" "$tile_netlist" --table "$out/chains.hex" --report "$out/chains.rpt" \
    > "$out/trace.log" 2>&1 || { cat "$out/trace.log"; fail "the chains could not be traced"; }
cat "$out/trace.log"

# shift a random pattern through every chain at once
log=$out/simulation.log
$SIM_CHECK_RUN netlist scan_shift_tb "$log" "$@" "$tile_netlist" "$top_netlist" scripts/scan_shift_tb.sv \
    +chains="$out/chains.hex"
status=$?
grep -E "^chain [0-9]+:" "$log" | head -10
result=$(grep -E "^scan shift: (PASS|FAIL)" "$log") || { tail -5 "$log"; fail "the simulation ended with status $status and no result"; }
echo "$result"
[ $status -eq 0 ] && [[ $result == *PASS* ]]
