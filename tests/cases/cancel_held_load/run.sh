#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# The bench's cancel run must pass on the design and fail on a copy of the
# RTL whose core follows the ring reset from its synchronizer of the
# ring_rst_n pin, which holds loads from the pin's fall and loses the firings
# that the cancel window must load. The arguments are the command that runs
# a bench.
work=build/checks/cases/cancel_held_load
rm -rf "$work"
mkdir -p "$work"

# FILE LISTS
python3 - > "$work/design.f" <<'PY'
import json
design = json.load(open("design.json"))
for path in design["bench"]["files"] + design["files"]:
    print(path)
PY
mkdir -p "$work/fault"
cp --parents $(grep '^rtl/' "$work/design.f") "$work/fault/"
if ! patch -d "$work/fault" -p1 --quiet < "$here/held_load.patch"; then
  echo "FAIL cancel_held_load: the fault patch does not apply"
  exit 1
fi
sed "s#^rtl/#$work/fault/rtl/#" "$work/design.f" > "$work/fault.f"

# DESIGN
status=0
"$@" -f "$work/design.f" +test=cancel > "$work/design.log" 2>&1
if [ $? -eq 0 ] && [ "$(tail -n 1 "$work/design.log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/design.log"; then
  echo "PASS cancel_held_load: $(grep -c 'ring reset case:' "$work/design.log") ring reset cases on the design"
else
  tail -5 "$work/design.log"
  echo "FAIL cancel_held_load: the cancel run failed on the design, see $work/design.log"
  status=1
fi

# PLANTED FAULT
"$@" -f "$work/fault.f" +test=cancel > "$work/fault.log" 2>&1
if grep -q 'BENCH FAIL' "$work/fault.log"; then
  echo "PASS cancel_held_load: the held load refused ($(grep -m1 'ERROR' "$work/fault.log" | cut -c1-110))"
else
  tail -5 "$work/fault.log"
  echo "FAIL cancel_held_load: the cancel run passed loads held from the fall of ring_rst_n"
  status=1
fi
exit $status
