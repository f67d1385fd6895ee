#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# The bench's cancel run must pass on the design and fail on a copy of the
# RTL whose core follows the ring side's toggle until a registered copy of
# ring_clearing's synchronizer shows the ring out of reset. It then takes
# back an apply whose header is in the first clk_ring cycle after the
# release. The arguments are the command that runs a bench.
work=build/checks/cases/cancel_late_follow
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
if ! patch -d "$work/fault" -p1 --quiet < "$here/late_follow.patch"; then
  echo "FAIL cancel_late_follow: the fault patch does not apply"
  exit 1
fi
sed "s#^rtl/#$work/fault/rtl/#" "$work/design.f" > "$work/fault.f"

# DESIGN
status=0
"$@" -f "$work/design.f" +test=cancel > "$work/design.log" 2>&1
if [ $? -eq 0 ] && [ "$(tail -n 1 "$work/design.log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/design.log"; then
  echo "PASS cancel_late_follow: $(grep -c 'first cycle case:' "$work/design.log") first cycle cases on the design"
else
  tail -5 "$work/design.log"
  echo "FAIL cancel_late_follow: the cancel run failed on the design, see $work/design.log"
  status=1
fi

# PLANTED FAULT
"$@" -f "$work/fault.f" +test=cancel > "$work/fault.log" 2>&1
if grep -q 'BENCH FAIL' "$work/fault.log"; then
  echo "PASS cancel_late_follow: the apply taken back refused ($(grep -m1 'ERROR' "$work/fault.log" | cut -c1-100))"
else
  tail -5 "$work/fault.log"
  echo "FAIL cancel_late_follow: the cancel run passed an apply taken back after the ring's release"
  status=1
fi
exit $status
