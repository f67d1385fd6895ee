#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/${BUILD:-build/rxcorr}
views=$build/views
work=$build/checks/cases/view_side_optimistic
rm -rf "$work"
mkdir -p "$work"

# The slow model's port table of the last view check with the hold slack of
# div_sync set 6 ps above the flat one, which the side check must refuse.
flat=$(awk -F'\t' '$4 == "div_sync" && $2 == "hold" { print $3 }' "$views/func_slow_handoff_nocredit_ports.tsv")
if [ -z "$flat" ]; then
  echo "FAIL view_side_optimistic: no flat div_sync hold slack in the last view check"
  exit 1
fi
awk -F'\t' -v OFS='\t' -v flat="$flat" '$4 == "div_sync" && $2 == "hold" { $3 = sprintf("%.2f", flat + 6) } { print }' \
  "$views/func_slow_model_ports.tsv" > "$work/func_slow_model_ports.tsv"

python3 "$root/scripts/views/safe_side.py" --dir "$views" --model-dir "$work" --corners slow --tolerance 5 \
  > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL view_side_optimistic: an optimistic div_sync hold arc was passed"
  exit 1
fi
if ! grep -q '^VIEW SIDE CHECK FAIL: slow port div_sync hold: the model reads' "$work/check.log"; then
  echo "FAIL view_side_optimistic: the check did not name the div_sync hold arc"
  exit 1
fi
echo "PASS view_side_optimistic: the optimistic arc is refused"
