#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/checks/cases/endpoint_spare_count
rm -rf "$work"
mkdir -p "$work"
judge="python3 $root/scripts/checks/endpoint_judge.py --def $here/layout.def --mode func"

# Two spare groups with their four tied clock pins pass.
if ! $judge "$here/good.log" > "$work/good.log" 2>&1; then
  cat "$work/good.log"
  echo "FAIL endpoint_spare_count: four tied clock pins of two groups were refused"
  exit 1
fi

# Three pins for two groups, and an unconstrained endpoint, must be refused.
for bad in missing_flop unconstrained; do
  $judge "$here/$bad.log" > "$work/$bad.log" 2>&1
  status=$?
  cat "$work/$bad.log"
  if [ "$status" -eq 0 ]; then
    echo "FAIL endpoint_spare_count: the $bad report was passed"
    exit 1
  fi
done
if ! grep -q 'ENDPOINT CHECK ERROR func mode: 3 tied spare flop clock pins, not twice the 2 spare groups' "$work/missing_flop.log"; then
  echo "FAIL endpoint_spare_count: the missing spare flop was not named"
  exit 1
fi
if ! grep -q 'ENDPOINT CHECK ERROR func mode: unconstrained endpoint: u_ring.state_q/D' "$work/unconstrained.log"; then
  echo "FAIL endpoint_spare_count: the unconstrained endpoint was not named"
  exit 1
fi
echo "PASS endpoint_spare_count: a missing spare flop and an unconstrained endpoint are refused"
