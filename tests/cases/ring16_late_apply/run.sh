#!/bin/sh
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
log=$root/build/ring16/late_apply.log
mkdir -p "$(dirname "$log")"

# The arguments are the command that runs the ring bench. Slice 15 takes the
# apply header 150 ns after slice 0, so a firing at 140 ns must find it unloaded.
"$@" +apply_ns=140 > "$log" 2>&1
status=$?
grep -E 'ERROR|^BENCH' "$log"
if [ "$status" -eq 0 ]; then
  echo "FAIL ring16_late_apply: a firing 140 ns after the apply was passed"
  exit 1
fi
if ! grep -q 'budget: slice 15 did not load at the A firing' "$log"; then
  echo "FAIL ring16_late_apply: the bench did not name slice 15"
  exit 1
fi
if [ "$(grep -c ERROR "$log")" -ne 1 ]; then
  echo "FAIL ring16_late_apply: errors beyond slice 15"
  exit 1
fi
echo "PASS ring16_late_apply: slice 15 missed the firing"
