#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# At the 1.28 GHz period the locked bench's cancel run picks, in its seventh
# ring reset case, a ring edge 0.257 ns after the current sample, and its wait
# before the reset goes negative. This copy starts the search 1 ns later and
# runs the cancel cases in full. It must pass on the design and fail with a
# ring reset that keeps the apply request. The arguments are the command that
# runs a bench.
work=build/checks/cases/cancel_grade
rm -rf "$work"
mkdir -p "$work/tb"
cp tb/tb_rxcorr.sv "$work/tb/"
if ! patch -d "$work/tb" -p1 --quiet < "$here/search.patch"; then
  echo "FAIL cancel_grade: the search patch does not apply to the bench"
  exit 1
fi

# FILE LISTS
python3 - "$work" > "$work/design.f" <<'PY'
import json, sys
work = sys.argv[1]
design = json.load(open("design.json"))
for path in design["bench"]["files"]:
    print(work + "/" + path if path == "tb/tb_rxcorr.sv" else path)
for path in design["files"]:
    print(path)
PY
mkdir -p "$work/fault"
cp --parents $(grep '^rtl/' "$work/design.f") "$work/fault/"
if ! patch -d "$work/fault" -p1 --quiet < "$here/kept_request.patch"; then
  echo "FAIL cancel_grade: the fault patch does not apply"
  exit 1
fi
sed "s#^rtl/#$work/fault/rtl/#" "$work/design.f" > "$work/fault.f"

# DESIGN
status=0
"$@" -f "$work/design.f" +test=cancel > "$work/design.log" 2>&1
if [ $? -eq 0 ] && [ "$(tail -n 1 "$work/design.log")" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$work/design.log"; then
  echo "PASS cancel_grade: $(grep -c 'ring reset case:' "$work/design.log") ring reset cases on the design"
else
  tail -5 "$work/design.log"
  echo "FAIL cancel_grade: the cancel run failed on the design, see $work/design.log"
  status=1
fi

# PLANTED FAULT
"$@" -f "$work/fault.f" +test=cancel > "$work/fault.log" 2>&1
if grep -q 'BENCH FAIL' "$work/fault.log"; then
  echo "PASS cancel_grade: the kept request refused ($(grep -m1 'ERROR' "$work/fault.log" | cut -c1-100))"
else
  tail -5 "$work/fault.log"
  echo "FAIL cancel_grade: the cancel run passed a ring reset that keeps the apply request"
  status=1
fi
exit $status
