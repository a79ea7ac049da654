#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 5 ]; then
  echo "usage: $0 OUT_DIR TILE_DEF TILE_SPEF|- TOP_DEF TOP_SPEF|-"
  exit 2
fi
out=$1

fail() {
  echo "clock report: FAIL, $1"
  exit 1
}

for variable in PNR_RUN KIT_PLATFORM_DIR KIT_TECH_LEF KIT_CELL_LEFS KIT_SS_LIBS KIT_FF_LIBS MACRO_LEFS MACRO_LIBS \
                MACRO_FF_LIBS TILE_LEF TILE_SS_LIB TILE_FF_LIB; do
  [ -n "${!variable:-}" ] || fail "$variable is not set"
done
mkdir -p "$out"

# each level in a session of its own, both corners loaded
# The top reads each SRAM's typical view twice, under a second library name for FF.
lines=0
for level in det_tile farsund_det; do
  if [ $level = det_tile ]; then
    def=$2 spef=$3
    lefs="$KIT_TECH_LEF $KIT_CELL_LEFS"
    ss_libs=$KIT_SS_LIBS ff_libs=$KIT_FF_LIBS
  else
    def=$4 spef=$5
    lefs="$KIT_TECH_LEF $KIT_CELL_LEFS $MACRO_LEFS $TILE_LEF"
    ss_libs="$KIT_SS_LIBS $MACRO_LIBS $TILE_SS_LIB"
    ff_libs="$KIT_FF_LIBS $MACRO_FF_LIBS $TILE_FF_LIB"
  fi
  [ "$spef" = - ] && spef=""
  for file in $def $spef constraints/$level/func.sdc; do
    [ -s "$file" ] || fail "no $file"
  done
  log=$out/$level.log
  LEFS=$lefs SS_LIBS=$ss_libs FF_LIBS=$ff_libs DEF=$def SPEF=$spef SDC=constraints/$level/func.sdc \
      timeout 1800 $PNR_RUN scripts/clock_report.tcl > "$log" 2>&1
  code=$?
  [ $code -eq 124 ] && fail "the $level session timed out"
  [ $code -eq 0 ] || { tail -5 "$log"; fail "the $level session ended with status $code (see $log)"; }
  grep "^CLOCKS $level utilization" "$log" > /dev/null || fail "no utilization of $level in $log"
  count=$(grep -c "^CLOCKS $level .* registers latency" "$log")
  [ "$count" -ge 2 ] || fail "no clock latency of $level in $log"
  grep "^CLOCKS $level" "$log" | sed 's/^CLOCKS //'
  [ -n "$spef" ] || echo "$level: placed layout, wires estimated; before the clock tree the latency is that of the bare net"
  lines=$((lines + count))
done
echo "clock report: PASS, utilization of both levels and $lines clock latencies at SS and FF"
