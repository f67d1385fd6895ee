#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/layout_slvt_share.log
mkdir -p "$(dirname "$log")"

python3 "$root/scripts/checks/cell_share.py" "$here/rxcorr.def" > "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
  echo "FAIL layout_slvt_share: four SLVT cells in ten were passed"
  exit 1
fi
if ! grep -q 'CELL SHARE FAIL: SLVT is 40.0% of the cells' "$log"; then
  echo "FAIL layout_slvt_share: the share was not counted over the ten logic cells"
  exit 1
fi
echo "PASS layout_slvt_share: the SLVT share was refused"
