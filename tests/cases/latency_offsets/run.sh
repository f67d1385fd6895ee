#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/latency_offsets.log
mkdir -p "$(dirname "$log")"

python3 "$root/scripts/checks/latency_judge.py" "$here/workload.log" "$here/divider.log" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
  echo "FAIL latency_offsets: runs of 184 and 188 cycles were passed"
  exit 1
fi
if ! grep -q 'LATENCY CHECK FAIL: the runs differ: 184, 188' "$log"; then
  echo "FAIL latency_offsets: the check did not report the two figures"
  exit 1
fi
echo "PASS latency_offsets: the differing runs were refused"
