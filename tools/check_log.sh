#!/usr/bin/env bash
set -uo pipefail
status=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "$log: missing or empty"
    status=1
    continue
  fi
  # constraints that matched nothing, findings of check_setup, errors
  if grep -E '\[WARNING STA-[0-9]+\] .* not found\.|\[WARNING STA-0471\]|^Warning: There (is|are) [0-9]+ |^\[ERROR|^Error' "$log"; then
    echo "$log: the lines above fail the stage"
    status=1
  fi

  # global route: the last overflow left must have free tracks, and no part of the die may be beyond what
  # detailed routing can fill
  last=$(grep -E '\[INFO GRT-9010\]' "$log" | tail -1)
  if [ -n "$last" ] && [[ "$last" != *"all have free tracks"* ]]; then
    echo "$last"
    echo "$log: the global route leaves edges without free tracks"
    status=1
  fi
  # GRT_FULL_PCT (0 unless set) is the share of the die that may be above what detailed routing can fill
  full=$(grep -E '\[INFO GRT-9011\]' "$log" | tail -1)
  if [ -n "$full" ]; then
    share=$(sed -nE 's/.* ([0-9.]+)% of the die is above 100%.*/\1/p' <<< "$full")
    if [ -z "$share" ]; then
      echo "$full"
      echo "$log: unparsed GRT-9011 line"
      status=1
    elif awk -v share="$share" -v limit="${GRT_FULL_PCT:-0}" 'BEGIN { exit !(share > limit) }'; then
      echo "$full"
      echo "$log: the global route leaves ${share}% of the die beyond what detailed routing can fill (at most ${GRT_FULL_PCT:-0}%)"
      status=1
    fi
  fi
done
exit $status
