#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 OUT_DIR TOP_NETLIST TOP_SPEF_OR_DEF TILE_NETLIST TILE_SPEF_OR_DEF"
  exit 2
fi
out=$1
top_netlist=$2
top_wires=$3
tile_netlist=$4
tile_wires=$5

fail() {
  echo "flat timing: FAIL, $1"
  exit 1
}

for variable in PNR_RUN KIT_PLATFORM_DIR KIT_TECH_LEF KIT_CELL_LEFS KIT_SS_LIBS KIT_FF_LIBS MACRO_LEFS MACRO_LIBS \
                TILE_LEF TILE_SS_LIB; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
for file in "$top_netlist" "$top_wires" "$tile_netlist" "$tile_wires" constraints/farsund_det/func.sdc \
            constraints/farsund_det/shift.sdc; do
  [ -s "$file" ] || fail "no $file"
done
mkdir -p "$out"

# parasitics: extracted, or estimated from a placed layout
# An estimate of the top reads the tile as a macro by its abstract and slow timing view.
parasitics=extracted
spef_of() {
  local level=$1 wires=$2 lefs=$3 libs=$4
  case $wires in
    *.spef)
      spef=$wires
      ;;
    *.def)
      parasitics=estimated
      spef=$out/$level.spef
      DEF=$wires SPEF=$spef LEFS="$lefs" LIBS="$libs" \
          timeout 1800 $PNR_RUN scripts/estimate_spef.tcl > "$out/${level}_estimate.log" 2>&1 \
          || fail "no estimate of $level (see $out/${level}_estimate.log)"
      ;;
    *)
      fail "$wires is neither a SPEF nor a DEF"
      ;;
  esac
}
spef_of det_tile "$tile_wires" "$KIT_TECH_LEF $KIT_CELL_LEFS" "$KIT_SS_LIBS"
tile_spef=$spef
spef_of farsund_det "$top_wires" "$KIT_TECH_LEF $KIT_CELL_LEFS $MACRO_LEFS $TILE_LEF" "$KIT_SS_LIBS $MACRO_LIBS $TILE_SS_LIB"
top_spef=$spef

# one session for each mode and corner
status=0
worst_setup=""
worst_hold=""
for mode in func shift; do
  for corner in ss ff; do
    libs=KIT_${corner^^}_LIBS
    log=$out/${mode}_${corner}.log
    MODE=$mode CORNER=$corner PARASITICS=$parasitics LIBS="${!libs} $MACRO_LIBS" \
        NETLISTS="$tile_netlist $top_netlist" TOP=farsund_det BLOCK=det_tile \
        TOP_SPEF=$top_spef BLOCK_SPEF=$tile_spef SDC=constraints/farsund_det/$mode.sdc OUT_DIR=$out \
        timeout 1800 $PNR_RUN scripts/flat_timing.tcl > "$log" 2>&1
    code=$?
    [ $code -eq 124 ] && fail "the $mode $corner session timed out"
    [ $code -eq 0 ] || { tail -5 "$log"; fail "the $mode $corner session ended with status $code (see $log)"; }
    result=$(grep -E "^FLAT $mode $corner (PASS|FAIL)" "$log") || fail "no result in $log"
    grep -E "^$mode $corner +(setup|hold|parasitics)" "$log"
    [[ $result == *PASS* ]] || { status=1; echo "${result#FLAT }"; }
    read -r setup hold < <(sed -E 's/.*setup (-?[0-9.]+) ps, hold (-?[0-9.]+) ps.*/\1 \2/' <<< "$result")
    [[ $setup =~ ^-?[0-9.]+$ && $hold =~ ^-?[0-9.]+$ ]] || fail "unparsed result: $result"
    if [ -z "$worst_setup" ] || awk "BEGIN { exit !($setup < $worst_setup) }"; then worst_setup=$setup; fi
    if [ -z "$worst_hold" ] || awk "BEGIN { exit !($hold < $worst_hold) }"; then worst_hold=$hold; fi
  done
done

[ $status -eq 0 ] && verdict=PASS || verdict=FAIL
note=""
[ $parasitics = estimated ] && note=", parasitics estimated from placement and clocks ideal"
echo "flat timing: $verdict, worst setup $worst_setup ps, worst hold $worst_hold ps over func and shift at SS and FF$note"
exit $status
