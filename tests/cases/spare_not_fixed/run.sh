#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
def=${1:-$root/build/rxcorr/6_final.def}
lef_dir=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}/lef
work=$root/build/checks/cases/spare_not_fixed
rm -rf "$work"
mkdir -p "$work"

# The layout as it stands must pass, or the case would prove nothing.
python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/good.log"
  echo "FAIL spare_not_fixed: the spare check does not pass $def as it stands"
  exit 1
fi

# The first XOR2 spare is left PLACED, which lets a later placement move it.
spare=$(awk '$1 == "-" && $2 ~ /^spare_[0-9][0-9][0-9]_xor2$/ { print $2; exit }' "$def")
if [ -z "$spare" ]; then
  echo "FAIL spare_not_fixed: no XOR2 spare in $def"
  exit 1
fi
sed "s/^\( *- $spare [^ ]* + \)FIXED /\1PLACED /" "$def" > "$work/placed.def"
if ! grep -q "^ *- $spare [^ ]* + PLACED " "$work/placed.def"; then
  echo "FAIL spare_not_fixed: $spare could not be set to PLACED"
  exit 1
fi

python3 "$root/scripts/checks/spares.py" --def "$work/placed.def" --lef-dir "$lef_dir" > "$work/check.log" 2>&1
status=$?
grep '^FAIL\|^SPARE CHECK' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL spare_not_fixed: the check gave status $status on a PLACED spare, not 1"
  exit 1
fi
if ! grep -qF "FAIL $spare: not FIXED (PLACED)" "$work/check.log"; then
  echo "FAIL spare_not_fixed: the check did not name $spare"
  exit 1
fi
echo "PASS spare_not_fixed: the PLACED spare $spare is refused"
