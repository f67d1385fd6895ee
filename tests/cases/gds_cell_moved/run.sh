#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
gds=${1:-$root/build/rxcorr/6_final.gds}
python=${PYTHON_EXE:-python3}
threads=${THREADS:-4}
metal=M1,M2,M3,M4,M5,V1,V2,V3,V4
work=$root/build/checks/cases/gds_cell_moved
rm -rf "$work"
mkdir -p "$work"

if [ ! -f "$gds" ]; then
  echo "FAIL gds_cell_moved: $gds is missing"
  exit 1
fi
compare() {
  "$python" "$root/scripts/checks/gds_layers.py" "$1" "$gds" --allowed "$metal" --out "$work/$2.txt" \
    --threads "$threads" > "$work/$2.log" 2>&1
}

# IDENTICAL FILES
# A byte copy of the layout must pass with no mask listed.
cp "$gds" "$work/copy.gds"
compare "$work/copy.gds" copy
status=$?
if [ "$status" -ne 0 ] || ! grep -q '^masks that differ: none$' "$work/copy.log" \
  || ! grep -q '^M1 differs: no$' "$work/copy.log" || grep -qv '^#' "$work/copy.txt"; then
  cat "$work/copy.log"
  echo "FAIL gds_cell_moved: the comparison of two identical files gave status $status or listed a mask"
  exit 1
fi

# ONE CELL MOVED
# An inverter moved 0.1 um changes its own layers below M1, which the metal
# set does not allow.
if ! "$python" "$here/move_cell.py" "$gds" "$work/moved.gds" > "$work/move.log" 2>&1; then
  cat "$work/move.log"
  echo "FAIL gds_cell_moved: the moved copy could not be written"
  exit 1
fi
compare "$work/moved.gds" moved
status=$?
grep '^masks that differ\|^M1 differs\|^MASK CHECK' "$work/moved.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL gds_cell_moved: the comparison gave status $status on a moved cell, not 1"
  exit 1
fi
for mask in Gate Active LISD V0 M1; do
  if ! grep -qx "$mask" "$work/moved.txt"; then
    echo "FAIL gds_cell_moved: $mask is not in the list of masks that differ"
    exit 1
  fi
done
if ! grep -q '^MASK CHECK FAIL: .*Gate.* outside the allowed set' "$work/moved.log" \
  || grep -q '^MASK CHECK FAIL: .*M1 .*outside' "$work/moved.log" || ! grep -q '^M1 differs: yes$' "$work/moved.log"; then
  echo "FAIL gds_cell_moved: the failure does not name the base layers alone, or M1 is not reported"
  exit 1
fi

# A file that cannot be read must fail too.
compare "$work/missing.gds" missing
status=$?
if [ "$status" -ne 2 ] || ! grep -q '^MASK CHECK FAIL: cannot read' "$work/missing.log"; then
  cat "$work/missing.log"
  echo "FAIL gds_cell_moved: a missing file gave status $status, not 2"
  exit 1
fi
echo "PASS gds_cell_moved: a moved inverter is refused for its base layers, and identical files pass"
