#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# The handshake check must pass on the design and fail on a copy of the RTL
# whose core follows the ring side's toggle until ring_clearing's
# synchronizer shows the release, ignoring the pin. The follow then takes
# back an apply in the first clk_ring cycle after the release whenever the
# request crosses ahead of ring_clearing. The case runs every eighth case of
# the check's list (2,435 cases), which catches the fault in 83 of them. The
# arguments are the command that runs one case.
name=handshake_late_follow
work=build/checks/cases/$name
jobs=${HANDSHAKE_JOBS:-8}
rm -rf "$work"
mkdir -p "$work/fault"

# FILE LISTS AND CASES
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"] + ["tb/tb_handshake.sv"]))' > "$work/design.f"
cp --parents $(grep '^rtl/' "$work/design.f") "$work/fault/"
if ! patch -d "$work/fault" -p1 --quiet < "$here/late_follow.patch"; then
  echo "FAIL $name: the fault patch does not apply"
  exit 1
fi
sed "s#^rtl/#$work/fault/rtl/#" "$work/design.f" > "$work/fault.f"
python3 scripts/checks/handshake_cases.py --every 8 "$work/cases.txt" > /dev/null

# DESIGN
status=0
xargs -P "$jobs" -L 1 "$@" -f "$work/design.f" < "$work/cases.txt" 2>&1 | grep '^RESULT' > "$work/design.txt"
if python3 scripts/checks/handshake_judge.py "$work/cases.txt" "$work/design.txt" > "$work/design.log"; then
  echo "PASS $name: $(tail -n 1 "$work/design.log")"
else
  tail -5 "$work/design.log"
  echo "FAIL $name: the check failed on the design, see $work/design.log"
  status=1
fi

# PLANTED FAULT
xargs -P "$jobs" -L 1 "$@" -f "$work/fault.f" < "$work/cases.txt" 2>&1 | grep '^RESULT' > "$work/fault.txt"
if ! python3 scripts/checks/handshake_judge.py "$work/cases.txt" "$work/fault.txt" > "$work/fault.log" \
    && grep -q '^APPLY_LOST: ' "$work/fault.log"; then
  echo "PASS $name: the lost apply refused ($(grep -m1 '^HANDSHAKE CHECK FAIL' "$work/fault.log" | cut -c1-100))"
else
  tail -5 "$work/fault.log"
  echo "FAIL $name: the check passed a follow that takes back an apply after the ring's release"
  status=1
fi
exit $status
