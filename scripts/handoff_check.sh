#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 HANDOFF_DIR OUT_DIR"
  exit 2
fi
handoff=$1
out=$2

fail() {
  echo "hand-off check: FAIL, $1"
  exit 1
}

for variable in STA_RUN SS_LIBS FF_LIBS SRAM_LIBS; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
mkdir -p "$out" || fail "no folder $out"

# every file that integration reads, and the cell and SRAM libraries beside them
top=$handoff/farsund_det
tile=$handoff/det_tile
files=()
for level in farsund_det det_tile; do
  for suffix in .gds .lef .v .spef; do
    files+=("$handoff/$level/$level$suffix")
  done
  for mode in func shift; do
    for corner in ss ff; do
      files+=("$handoff/$level/${level}_${mode}_${corner}.lib" "$handoff/$level/${level}_${mode}_${corner}.sdc")
    done
  done
  files+=("$handoff/$level/README.rst")
done
files+=("$tile/slice_place.tcl" "$tile/slice_distance.rpt")
for file in "${files[@]}" $SS_LIBS $FF_LIBS $SRAM_LIBS; do
  [ -f "$file" ] || fail "no $file"
  [ -s "$file" ] || fail "$file is empty"
  [ -r "$file" ] || fail "$file can't be read"
done

# one fresh session for each level, view, mode and corner, the top first
# The top is timed by its netlist and SPEF with each tile by the tile's model of the same mode and corner, and
# then as its own model. The tile is timed alone by its netlist and SPEF, and as its own model.
: > "$out/results.tsv"
run() {
  local level=$1 view=$2 mode=$3 corner=$4 libs=$5 netlist=$6 spef=$7 block=$8 count=$9
  local log=$out/${level}_${view}_${mode}_${corner}.log
  LEVEL=$level VIEW=$view MODE=$mode CORNER=$corner LIBS="$libs" NETLIST=$netlist SPEF=$spef \
      SDC=$handoff/$level/${level}_${mode}_${corner}.sdc BLOCK=$block BLOCK_COUNT=$count OUT_DIR=$out \
      timeout 1800 $STA_RUN scripts/handoff_check.tcl > "$log" 2>&1
  local code=$?
  grep -E "^FAIL " "$log" && fail "$level $view $mode $corner (see $log)"
  [ $code -eq 124 ] && fail "the $level $view $mode $corner session timed out"
  [ $code -eq 0 ] || { tail -5 "$log"; fail "the $level $view $mode $corner session ended with status $code (see $log)"; }
  local result
  result=$(grep -E "^RESULT $level $view $mode $corner( -?[0-9.]+){4}$" "$log") || fail "no result in $log"
  read -r _ _ _ _ _ setup hold port_setup port_hold <<< "$result"
  printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" "$level" "$view" "$mode" "$corner" "$setup" "$hold" "$port_setup" \
      "$port_hold" >> "$out/results.tsv"
}
for corner in ss ff; do
  cells=${corner^^}_LIBS
  for mode in func shift; do
    run farsund_det netlist $mode $corner "${!cells} $SRAM_LIBS $tile/det_tile_${mode}_$corner.lib" \
        $top/farsund_det.v $top/farsund_det.spef det_tile 16
    run farsund_det model $mode $corner "${!cells} $SRAM_LIBS $top/farsund_det_${mode}_$corner.lib" \
        $top/farsund_det.v "" farsund_det 1
  done
done
for corner in ss ff; do
  cells=${corner^^}_LIBS
  for mode in func shift; do
    run det_tile netlist $mode $corner "${!cells}" $tile/det_tile.v $tile/det_tile.spef none 0
    run det_tile model $mode $corner "${!cells} $tile/det_tile_${mode}_$corner.lib" $tile/det_tile.v "" det_tile 1
  done
done

# worst slack of each mode at each corner
echo "hand-off check: worst slack in ps, over all paths and over the paths through the ports, from $handoff alone"
printf "%-12s %-8s %-6s %-6s %10s %10s %12s %12s\n" level view mode corner setup hold "port setup" "port hold"
while IFS=$'\t' read -r level view mode corner setup hold port_setup port_hold; do
  printf "%-12s %-8s %-6s %-6s %10s %10s %12s %12s\n" "$level" "$view" "$mode" "$corner" "$setup" "$hold" "$port_setup" \
      "$port_hold"
done < "$out/results.tsv"
# every view of every level must meet timing at both corners, the timing model of the top as much as its netlist
negative=$(awk -F'\t' '{ for (column = 5; column <= 8; column++) if ($column + 0 < 0) print $1, $2, $3, $4 }' \
    "$out/results.tsv" | sort -u | paste -sd, -)
[ -z "$negative" ] || fail "negative slack in $negative"
echo "hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated and every view met"
