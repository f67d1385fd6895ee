#!/bin/sh
# The floorplan check must refuse an outline that is not the frozen one. The
# bad floorplan is the built one with its die and one row 10.8 um wider.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rxcorr}
work=$root/build/checks/cases/floorplan_outline
mkdir -p "$work"

for file in "$build/2_floorplan.def" "$build/3_place.def"; do
  if [ ! -f "$file" ]; then
    echo "FAIL floorplan_outline: $file is missing"
    exit 1
  fi
done

python3 - "$build/2_floorplan.def" "$work/wide.def" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
die = re.search(r'^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$', text, re.M)
row = re.search(r'^ROW (\S+) (\S+) (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0 ;$', text, re.M)
if not die or not row:
    sys.exit("no DIEAREA or ROW line to widen")
text = text.replace(die.group(0), 'DIEAREA ( 0 0 ) ( %d %s ) ;' % (int(die.group(1)) + 10800, die.group(2)))
sites = (int(die.group(1)) - 2 * int(row.group(3)) + 10800) // int(row.group(7))
wide = row.group(0).replace('DO %s BY' % row.group(6), 'DO %d BY' % sites)
text = text.replace(row.group(0), row.group(0) + '\n' + wide.replace('ROW %s ' % row.group(1), 'ROW %s_wide ' % row.group(1)))
open(sys.argv[2], 'w').write(text)
PY
[ $? -eq 0 ] || { echo "FAIL floorplan_outline: could not write the wide floorplan"; exit 1; }

tclsh "$root/scripts/check_floorplan.tcl" "$build/3_place.def" -floorplan "$work/wide.def" \
  -only outline,utilization > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL floorplan_outline: the check exited with $status on a wider outline"
  exit 1
fi
if ! grep -q '^FAIL outline: .*not the frozen die 148.014 x 220.860 um' "$work/check.log"; then
  echo "FAIL floorplan_outline: the check did not refuse the outline"
  exit 1
fi
if ! grep -q '^FAIL utilization: .*outside 52.0 +/- 1.0%' "$work/check.log"; then
  echo "FAIL floorplan_outline: the check did not refuse the planned utilization"
  exit 1
fi
echo "PASS floorplan_outline: the wider outline was refused"
