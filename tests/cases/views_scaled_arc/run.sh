#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/${BUILD:-build/rxcorr}
work=$build/checks/cases/views_scaled_arc
log=$work/check.log
rm -rf "$work"
mkdir -p "$work"

# A slow model whose div_sync setup arc is 20% larger in magnitude, timed
# against the flat tables of the last view check.
python3 "$here/scale_arc.py" "$build/rxcorr_slow.lib" div_sync setup_rising 1.2 \
  "$work/rxcorr_slow.lib" > "$log" 2>&1 \
  || { cat "$log"; echo "FAIL views_scaled_arc: the bad model was not made"; exit 1; }
make -s -C "$root" view-model-table VIEW_CORNER=slow MODEL_LIB="$work/rxcorr_slow.lib" \
  MODEL_TABLE="$work/func_slow_model.tsv" >> "$log" 2>&1 \
  || { cat "$log"; echo "FAIL views_scaled_arc: the bad model was not timed"; exit 1; }

python3 "$root/scripts/views/compare.py" --dir "$build/views" --model-dir "$work" \
  --corners slow --tolerance 5 >> "$log" 2>&1
status=$?
cat "$log"
if [ "$status" -eq 0 ]; then
  echo "FAIL views_scaled_arc: a model with a scaled div_sync setup arc was passed"
  exit 1
fi
if ! grep -q '^VIEWS CHECK FAIL: slow div_sync setup: model' "$log"; then
  echo "FAIL views_scaled_arc: the check did not name the div_sync setup arc"
  exit 1
fi
# Apart from the scaled arc, the check must refuse what it refuses in the
# unchanged model, and nothing more.
python3 "$root/scripts/views/compare.py" --dir "$build/views" --corners slow --tolerance 5 \
  > "$work/unchanged.log" 2>&1
grep '^VIEWS CHECK FAIL' "$work/unchanged.log" | sort > "$work/unchanged.fail"
grep '^VIEWS CHECK FAIL' "$log" | grep -v 'div_sync setup' | sort > "$work/scaled.fail"
if ! cmp -s "$work/unchanged.fail" "$work/scaled.fail"; then
  diff "$work/unchanged.fail" "$work/scaled.fail"
  echo "FAIL views_scaled_arc: the check refused more than the scaled arc"
  exit 1
fi
echo "PASS views_scaled_arc: the scaled arc was refused"
