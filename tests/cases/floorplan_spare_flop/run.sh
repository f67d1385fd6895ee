#!/bin/sh
# The floorplan check's scan item must refuse a layout whose spare flops are
# not exactly two a group. The bad layout is the placed one less one flop.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rxcorr}
used=${SPARE_USED:-$root/flow/spares_used.txt}
work=$root/build/checks/cases/floorplan_spare_flop
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$build/3_place.def" ]; then
  echo "FAIL floorplan_spare_flop: $build/3_place.def is missing"
  exit 1
fi
awk '$1 == "-" && $2 == "spare_000_flop_b" { skip = 1 } skip && /;$/ { skip = 0; next } !skip { print }' \
  "$build/3_place.def" | sed 's/ *( spare_000_flop_b [A-Z]* )//g' > "$work/missing.def"
if grep -q 'spare_000_flop_b' "$work/missing.def" || ! grep -q -- '- spare_000_flop_a ' "$work/missing.def"; then
  echo "FAIL floorplan_spare_flop: spare_000_flop_b could not be taken out alone"
  exit 1
fi

tclsh "$root/scripts/check_floorplan.tcl" "$work/missing.def" -floorplan "$build/2_floorplan.def" -only scan \
  -used "$used" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL floorplan_spare_flop: a group with one spare flop was passed"
  exit 1
fi
if ! grep -q '^FAIL scan: .*spare flops off the chains, not twice the .* spare groups' "$work/check.log"; then
  echo "FAIL floorplan_spare_flop: the check did not name the spare flop count"
  exit 1
fi
echo "PASS floorplan_spare_flop: a group with one spare flop is refused"
