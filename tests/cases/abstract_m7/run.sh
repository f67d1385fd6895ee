#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/checks/cases/abstract_m7
mkdir -p "$out"

check() {
  tclsh "$root/scripts/check_floorplan.tcl" "$here/block.def" -only abstract -abstract "$here/$1" > "$out/$1.log" 2>&1
}

if ! check good.lef; then
  cat "$out/good.lef.log"
  echo "FAIL abstract_m7: the good abstract was refused"
  exit 1
fi

check bloated.lef
status=$?
cat "$out/bloated.lef.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL abstract_m7: the check exited with $status on an M7 obstruction over the whole block"
  exit 1
fi
if ! grep -q 'FAIL abstract: 1 faults: M7 obstruction at x 0.0 to 5.76 um covers 30 reserved tracks, the first at x 0.144 um' "$out/bloated.lef.log"; then
  echo "FAIL abstract_m7: the check did not name the M7 obstruction alone"
  exit 1
fi

check faults.lef
status=$?
cat "$out/faults.lef.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL abstract_m7: the check exited with $status on a short, open abstract"
  exit 1
fi
for message in \
    'size 5.76 by 4.05 um differs from the die, 5.76 by 4.32 um' \
    'VDD has no M9 pin' \
    'M7 shape of clk_f at x 2.304 to 2.336'; do
  if ! grep -qF "$message" "$out/faults.lef.log"; then
    echo "FAIL abstract_m7: no fault '$message'"
    exit 1
  fi
done
echo "PASS abstract_m7: the bloated and the short abstract were refused"
