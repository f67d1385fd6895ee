#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# The bench's cancel run must pass on the design and fail on a copy of the
# RTL whose core takes the ring side's toggle in its own reset only, so that
# a ring reset alone leaves an apply standing. The arguments are the command
# that runs a bench.
work=build/checks/cases/cancel_kept_request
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
if ! patch -d "$work/fault" -p1 --quiet < "$here/kept_request.patch"; then
  echo "FAIL cancel_kept_request: the fault patch does not apply"
  exit 1
fi
sed "s#^rtl/#$work/fault/rtl/#" "$work/design.f" > "$work/fault.f"

# DESIGN
status=0
"$@" -f "$work/design.f" +test=cancel > "$work/design.log" 2>&1
if [ $? -eq 0 ] && [ "$(tail -n 1 "$work/design.log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/design.log"; then
  echo "PASS cancel_kept_request: $(grep -c 'ring reset case:' "$work/design.log") ring reset cases on the design"
else
  tail -5 "$work/design.log"
  echo "FAIL cancel_kept_request: the cancel run failed on the design, see $work/design.log"
  status=1
fi

# PLANTED FAULT
"$@" -f "$work/fault.f" +test=cancel > "$work/fault.log" 2>&1
if grep -q 'BENCH FAIL' "$work/fault.log"; then
  echo "PASS cancel_kept_request: the standing apply refused ($(grep -m1 'ERROR' "$work/fault.log" | cut -c1-100))"
else
  tail -5 "$work/fault.log"
  echo "FAIL cancel_kept_request: the cancel run passed a ring reset alone that leaves an apply standing"
  status=1
fi
exit $status
