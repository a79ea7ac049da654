#!/usr/bin/env bash
set -euo pipefail
top=$1
work=$2
netlist=$3
shift 3

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/equiv.log"
mkdir -p "$work/in"
libs=()
for lib in $KIT_SS_LIBS; do
  libs+=("$(realpath "$lib")")
done

# reference without the scan outputs, which the RTL ties low
ref_args=()
for lib in "${libs[@]}"; do ref_args+=(--lib "$lib"); done
$SYNTH ref --top "$top" "${ref_args[@]}" --remove-port "$EQUIV_SCAN_OUT" -o "$work/in/ref.v" "$@" 2> "$work/ref.log"

# netlist copy without the scan outputs and without cells that have no pins (taps)
perl -0pe "
  s/\n\s*\Q$EQUIV_SCAN_OUT\E,//;
  s/,\n\s*\Q$EQUIV_SCAN_OUT\E\);/);/;
  s/^(\s*)output(\s+\[\d+:\d+\])?\s+\Q$EQUIV_SCAN_OUT\E;/\$1wire\$2 $EQUIV_SCAN_OUT;/m;
  s/^\s*\S+\s+\S+\s*\(\);\n//mg;
" "$netlist" > "$work/in/net.v"
cp -r "$SYNTH_STAGES" "$work/in/stages"

# job
lib_list=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|${lib_list%, }|" \
    -e "s|@CLOCKS@|$EQUIV_CLOCKS|" \
    -e "s|@CONSTANTS@|$EQUIV_CONSTANTS|" \
    -e "s|@THREADS@|$THREADS|" \
    tools/equiv.yaml > "$work/job.yaml"

cd "$work"
$EQUIV --config job.yaml
