#!/bin/sh
# The floorplan check's scan item must refuse a used spare flop that the
# layout leaves on no chain. The bad input is the placed layout as it stands,
# with one more spare flop in its used list.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rxcorr}
used=${SPARE_USED:-$root/flow/spares_used.txt}
work=$root/build/checks/cases/floorplan_used_flop
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$build/3_place.def" ] || [ ! -f "$used" ]; then
  echo "FAIL floorplan_used_flop: $build/3_place.def or $used is missing"
  exit 1
fi
spare=$(awk 'FNR == NR { sub(/#.*/, ""); if (NF) listed[$1] = 1; next }
  $1 == "-" && $2 ~ /^spare_[0-9]+_flop_[a-z]+$/ && $3 ~ /^SDF/ && !($2 in listed) { print $2; exit }' \
  "$used" "$build/3_place.def")
if [ -z "$spare" ]; then
  echo "FAIL floorplan_used_flop: no spare flop outside $used in $build/3_place.def"
  exit 1
fi
{ cat "$used"; echo; echo "$spare"; } > "$work/used.txt"

tclsh "$root/scripts/check_floorplan.tcl" "$build/3_place.def" -floorplan "$build/2_floorplan.def" -only scan \
  -used "$work/used.txt" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL floorplan_used_flop: a used spare flop on no chain was passed"
  exit 1
fi
if ! grep -q "^FAIL scan: .*used spare flop $spare is on no chain" "$work/check.log"; then
  echo "FAIL floorplan_used_flop: the check did not name $spare"
  exit 1
fi
echo "PASS floorplan_used_flop: $spare, listed as used but on no chain, is refused"
