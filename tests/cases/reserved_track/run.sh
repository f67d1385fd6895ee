#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/reserved_track.log
mkdir -p "$(dirname "$log")"

# Two wiring statements of one supply net, as the straps over the small
# correlator macros give. The check must read both: the pads on free tracks
# pass, and a pad moved onto the reserved track at 77.328 um is refused.
status=0
tclsh "$root/scripts/check_floorplan.tcl" "$here/good.def" -only reservation > "$log" 2>&1
if [ $? -ne 0 ] || ! grep -q '2 M7 shapes clear' "$log"; then
  cat "$log"
  echo "FAIL reserved_track: the pads on free tracks were refused or not both read"
  status=1
fi
tclsh "$root/scripts/check_floorplan.tcl" "$here/reserved.def" -only reservation > "$log" 2>&1
if [ $? -eq 0 ] || ! grep -q 'at x 77.312 to 77.344 comes within spacing of the reserved track at 77.328' "$log"; then
  cat "$log"
  echo "FAIL reserved_track: the pad on the reserved track was not refused"
  status=1
fi
[ $status -eq 0 ] && echo "PASS reserved_track: the pad on the reserved track was refused"
exit $status
