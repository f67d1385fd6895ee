#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/checks/cases/clock_crossing_skew
mkdir -p "$out"

python3 "$root/scripts/checks/clock_judge.py" "$here" --out "$out" > "$out/judge.log" 2>&1
status=$?
cat "$out/judge.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL clock_crossing_skew: a crossing skew of 90 ps was passed"
  exit 1
fi
if ! grep -q 'CLOCK CHECK FAIL: func ff clk_f/clk_h: crossing skew -90.0 ps from f1/CLK to h1/CLK' "$out/judge.log"; then
  echo "FAIL clock_crossing_skew: the check did not name the pair"
  exit 1
fi
if [ "$(grep -c 'CLOCK CHECK FAIL' "$out/judge.log")" -ne 1 ]; then
  echo "FAIL clock_crossing_skew: the check refused more than the one pair"
  exit 1
fi
echo "PASS clock_crossing_skew: the pair was refused"
