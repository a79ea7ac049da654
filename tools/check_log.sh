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
  if grep -E '\[INFO GRT-9011\]' "$log" | grep -v ' 0\.0% of the die is above 100%'; then
    echo "$log: the global route leaves areas beyond what detailed routing can fill"
    status=1
  fi
done
exit $status
