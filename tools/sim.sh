#!/usr/bin/env bash
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 rtl|netlist TOP LOG FILE.. [+PLUSARG..]"
  exit 2
fi
kind=$1
top=$2
log=$3
shift 3

# netlists run on the cells' functions alone, without their delays and timing checks
options=(sim --threads "${SIM_THREADS:-4}" --top "$top")
case $kind in
  rtl) ;;
  netlist) options+=(-nospecify) ;;
  *) echo "$0: $kind is neither rtl nor netlist"; exit 2 ;;
esac

timeout "${SIM_TIMEOUT:-1800}" poppy "${options[@]}" "$@" > "$log" 2>&1
status=$?
[ $status -eq 124 ] && echo "$0: the simulation of $top timed out" >> "$log"
exit $status
