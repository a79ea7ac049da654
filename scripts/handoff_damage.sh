#!/usr/bin/env bash
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 HANDOFF_DIR OUT_DIR"
  exit 2
fi
handoff=$1
out=$2

fail() {
  echo "damaged hand-off: FAIL, $1"
  exit 1
}

[ -d "$handoff/farsund_det" ] && [ -d "$handoff/det_tile" ] || fail "no hand-off folders in $handoff"

# a copy of the folder whose files are links, but for the one that is damaged
copy() {
  local name=$1
  rm -rf "${out:?}/$name"
  for level in farsund_det det_tile; do
    mkdir -p "$out/$name/$level"
    for file in "$handoff/$level"/*; do
      ln -s "$(realpath "$file")" "$out/$name/$level/$(basename "$file")"
    done
  done
}

# the check must fail on the copy, for the reason given
expect() {
  local name=$1 reason=$2
  bash scripts/handoff_check.sh "$out/$name" "$out/${name}_check" > "$out/$name.log" 2>&1
  local code=$?
  [ $code -ne 0 ] || fail "the check passed on $name (see $out/$name.log)"
  grep -q -- "$reason" "$out/$name.log" || { tail -3 "$out/$name.log"; fail "the check failed on $name for another reason"; }
  echo "$name: failed as expected: $(grep -m1 -- "$reason" "$out/$name.log")"
}

# a missing view
copy missing_lib
rm "$out/missing_lib/det_tile/det_tile_func_ss.lib"
expect missing_lib "FAIL, no $out/missing_lib/det_tile/det_tile_func_ss.lib"

# a port name that is not in the design
copy unmatched_port
sdc=$out/unmatched_port/farsund_det/farsund_det_func_ss.sdc
rm "$sdc"
sed 's/\[get_ports gram_ready\]/[get_ports gram_ready_n]/' "$handoff/farsund_det/farsund_det_func_ss.sdc" > "$sdc"
grep -q 'gram_ready_n' "$sdc" || fail "no port to rename in $sdc"
expect unmatched_port "constraints match nothing: get_ports gram_ready_n"

# one net's parasitics left out
copy bare_net
spef=$out/bare_net/farsund_det/farsund_det.spef
rm "$spef"
awk '
  /^\*NAME_MAP/ { in_map = 1 }
  in_map && $2 == "sym_valid" { target = $1 }
  /^\*D_NET/ { in_map = 0; skipping = (target != "" && $2 == target && !done) }
  !skipping { print }
  skipping && /^\*END/ { skipping = 0; done = 1 }
' "$handoff/farsund_det/farsund_det.spef" > "$spef"
[ "$(grep -c '^\*D_NET' "$spef")" -eq $(( $(grep -c '^\*D_NET' "$handoff/farsund_det/farsund_det.spef") - 1 )) ] \
    || fail "no net left out of $spef"
expect bare_net "drivers have no parasitics"

# the top's timing model with a symbol output budget that leaves no room inside
copy late_model
sdc=$out/late_model/farsund_det/farsund_det_func_ss.sdc
rm "$sdc"
awk '$1 == "set_output_delay" && $4 == "-max" && $NF == "$sym_outputs" { $5 = $5 + 400; raised = 1 } { print }
     END { exit !raised }' "$handoff/farsund_det/farsund_det_func_ss.sdc" > "$sdc" \
    || fail "no symbol output budget to raise in $sdc"
expect late_model "negative slack in .*farsund_det model func ss"

# the top's FF model with the clock-to-output delays of sym_valid 5% longer, which reads its hold better
copy optimistic_model
lib=$out/optimistic_model/farsund_det/farsund_det_func_ff.lib
rm "$lib"
awk '
  /^    pin\(/ { in_pin = ($0 ~ /pin\("sym_valid"\)/) }
  in_pin && /^ *cell_(rise|fall)\(/ { in_delay = 1 }
  in_delay && /"/ {
    line = ""
    rest = $0
    while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) {
      line = line substr(rest, 1, RSTART - 1) sprintf("%.4f", substr(rest, RSTART, RLENGTH) * 1.05)
      rest = substr(rest, RSTART + RLENGTH)
      scaled++
    }
    $0 = line rest
  }
  in_delay && /}/ { in_delay = 0 }
  /^    }$/ { in_pin = 0 }
  { print }
  END { exit scaled == 0 }
' "$handoff/farsund_det/farsund_det_func_ff.lib" > "$lib" || fail "no delay of sym_valid to scale in $lib"
expect optimistic_model "beyond: farsund_det func ff hold at sym_valid reads"

echo "damaged hand-off: PASS, the check failed on each of the five damaged copies"
