#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
def=${1:-$root/build/rxcorr/6_final.def}
lef_dir=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}/lef
work=$root/build/checks/cases/spare_used_still_tied
rm -rf "$work"
mkdir -p "$work"

# The layout as it stands must pass, or the case would prove nothing.
python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/good.log"
  echo "FAIL spare_used_still_tied: the spare check does not pass $def as it stands"
  exit 1
fi

# The used list names the second flop of the first group, which the layout
# leaves tied off with its QN open, as if an ECO had been listed and never
# made.
spare=$(awk '$1 == "-" && $2 ~ /^spare_[0-9][0-9][0-9]_flop_b$/ { print $2; exit }' "$def")
if [ -z "$spare" ]; then
  echo "FAIL spare_used_still_tied: no spare flop in $def"
  exit 1
fi
printf '# Spare cells taken into use by an ECO\n%s\n' "$spare" > "$work/used.txt"

python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" --used "$work/used.txt" \
  > "$work/check.log" 2>&1
status=$?
grep '^FAIL\|^SPARE CHECK' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL spare_used_still_tied: the check gave status $status on a used spare left tied, not 1"
  exit 1
fi
for rule in "used but output drives nothing (QN)" "used but not clocked (CLK on net" \
  "used but not on a scan chain (SI on net"; do
  if ! grep -qF "FAIL $spare: $rule" "$work/check.log"; then
    echo "FAIL spare_used_still_tied: no '$rule' line for $spare"
    exit 1
  fi
done
echo "PASS spare_used_still_tied: $spare, listed as used but still tied and open, is refused"
