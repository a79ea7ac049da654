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
done
exit $status
