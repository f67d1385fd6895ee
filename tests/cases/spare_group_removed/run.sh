#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
def=${1:-$root/build/rxcorr/6_final.def}
lef_dir=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}/lef
work=$root/build/checks/cases/spare_group_removed
rm -rf "$work"
mkdir -p "$work"

# The layout as it stands must pass, or the case would prove nothing.
python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/good.log"
  echo "FAIL spare_group_removed: the spare check does not pass $def as it stands"
  exit 1
fi

# GROUP TO REMOVE
# For every group, the farthest any standard cell would be from a spare of
# each master without it. The check's own readers are used, the distances
# are worked out here.
python3 - "$root" "$def" "$lef_dir" > "$work/choice.txt" <<'EOF'
import glob
import sys

import numpy as np

root, def_file, lef_dir = sys.argv[1:4]
# No bytecode cache in the source tree.
sys.dont_write_bytecode = True
sys.path.insert(0, root + "/scripts/checks")
import spares

macros = {}
for path in sorted(glob.glob(lef_dir + "/*.lef")):
    spares.read_lef(path, macros)
check = spares.Check(spares.read_def(def_file), macros, "spare_", [], "scan_in")
cells, _ = check.standard_cells()
points = check.centres(cells)

groups = sorted({group for group, _ in check.spares.values()})
worst = np.zeros(len(groups))
worst_master = [""] * len(groups)
for master, names in check.spares_by_master().items():
    targets = check.centres(names)
    column = np.array([groups.index(check.spares[name][0]) for name in names])
    by_group = np.full((len(points), len(groups)), np.inf)
    for index in range(len(names)):
        distance = np.hypot(points[:, 0] - targets[index, 0], points[:, 1] - targets[index, 1])
        by_group[:, column[index]] = np.minimum(by_group[:, column[index]], distance)
    order = np.argsort(by_group, axis=1)[:, :2]
    first = by_group[np.arange(len(points)), order[:, 0]]
    second = by_group[np.arange(len(points)), order[:, 1]]
    for index in range(len(groups)):
        lost = order[:, 0] == index
        farthest = max(first[~lost].max(initial=0.0), second[lost].max(initial=0.0))
        if farthest > worst[index]:
            worst[index] = farthest
            worst_master[index] = master
choice = int(worst.argmax())
print("spare_%s %s %.3f" % (groups[choice], worst_master[choice], worst[choice]))
EOF
if [ $? -ne 0 ]; then
  cat "$work/choice.txt"
  echo "FAIL spare_group_removed: no group could be chosen in $def"
  exit 1
fi
read group master expected < "$work/choice.txt"
echo "without $group a cell would be $expected um from the nearest $master"

# Every component of the group goes, with its tie nets and any connection
# to its cells elsewhere.
awk -v group="${group}_" '
  function drop_connections(line,    at, end) {
    while ((at = index(line, "( " group)) > 0) {
      end = index(substr(line, at), ")")
      line = substr(line, 1, at - 1) substr(line, at + end + 1)
    }
    return line
  }
  /^COMPONENTS [0-9]+ ;/ { section = "components" }
  /^NETS [0-9]+ ;/ { section = "nets" }
  /^END (COMPONENTS|NETS)/ { section = "" }
  NR == FNR {
    if (section == "components" && $1 == "-" && index($2, group) == 1) components++
    if (section == "nets" && $1 == "-" && ($2 == group "lo" || $2 == group "hi")) nets++
    next
  }
  /^COMPONENTS [0-9]+ ;/ { print "COMPONENTS " $2 - components " ;"; next }
  /^NETS [0-9]+ ;/ { print "NETS " $2 - nets " ;"; next }
  section == "components" && $1 == "-" && index($2, group) == 1 { next }
  section == "nets" && $1 == "-" && ($2 == group "lo" || $2 == group "hi") { skipping = 1 }
  skipping { if ($NF == ";") skipping = 0; next }
  section == "nets" { $0 = drop_connections($0) }
  { print }
  END { if (components != 15 || nets != 2) exit 1 }
' "$def" "$def" > "$work/removed.def"
if [ $? -ne 0 ]; then
  echo "FAIL spare_group_removed: $group does not hold 15 cells and 2 tie nets in $def"
  exit 1
fi

python3 "$root/scripts/checks/spares.py" --def "$work/removed.def" --lef-dir "$lef_dir" > "$work/check.log" 2>&1
status=$?
grep '^spare groups\|^FAIL\|^SPARE CHECK' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL spare_group_removed: the check gave status $status without $group, not 1"
  exit 1
fi
reported=$(grep -F ": out of reach of $master (" "$work/check.log" | sed 's/.*(\([0-9.]*\) um from.*/\1/')
if [ -z "$reported" ]; then
  echo "FAIL spare_group_removed: the check did not report $master out of reach"
  exit 1
fi
if ! awk -v reported="$reported" -v expected="$expected" \
  'BEGIN { exit !(reported > 16.0 && reported - expected < 0.002 && expected - reported < 0.002) }'; then
  echo "FAIL spare_group_removed: the check gives $reported um for $master, $expected um was worked out"
  exit 1
fi
echo "PASS spare_group_removed: without $group the check finds a cell $reported um from the nearest $master, over 16 um"
