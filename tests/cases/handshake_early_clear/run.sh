#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# The handshake check must pass on the design and fail on a copy of the RTL
# whose ring side clears its request toggle on the third clk_ring edge of its
# reset, together with ring_clearing, instead of the fourth. The bench takes
# the change on the fourth edge for the clear, as the interface
# specification has it, so the early change passes for one of the apply
# that set the toggle. A firing that loads it is refused as a load of an
# apply already loaded or cancelled, and an apply whose request it takes
# back is refused as not loaded. The case runs every eighth case of the
# check's list (2,435 cases), which catches the fault in 284 of them. The
# arguments are the command that runs one case.
name=handshake_early_clear
work=build/checks/cases/$name
jobs=${HANDSHAKE_JOBS:-8}
rm -rf "$work"
mkdir -p "$work/fault"

# FILE LISTS AND CASES
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"] + ["tb/tb_handshake.sv"]))' > "$work/design.f"
cp --parents $(grep '^rtl/' "$work/design.f") "$work/fault/"
if ! patch -d "$work/fault" -p1 --quiet < "$here/early_clear.patch"; then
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
    && grep -q -E '^(CANCELLED_LOAD|NOT_LOADED): ' "$work/fault.log"; then
  echo "PASS $name: the early clear refused ($(grep -m1 '^HANDSHAKE CHECK FAIL' "$work/fault.log" | cut -c1-100))"
else
  tail -5 "$work/fault.log"
  echo "FAIL $name: the check passed a request toggle cleared one clk_ring edge early"
  status=1
fi
exit $status
