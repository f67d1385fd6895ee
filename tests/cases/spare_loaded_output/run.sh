#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
def=${1:-$root/build/rxcorr/6_final.def}
lef_dir=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}/lef
work=$root/build/checks/cases/spare_loaded_output
rm -rf "$work"
mkdir -p "$work"

# The layout as it stands must pass, or the case would prove nothing.
python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/good.log"
  echo "FAIL spare_loaded_output: the spare check does not pass $def as it stands"
  exit 1
fi

# Output Y of the first INVx1 spare joins the first design net that feeds a
# flop's D pin, as a forgotten ECO connection would.
spare=$(awk '$1 == "-" && $2 ~ /^spare_[0-9][0-9][0-9]_inv_1$/ { print $2; exit }' "$def")
net=$(awk '/^NETS / { nets = 1 } nets && $1 == "-" && $2 !~ /^spare_/ && / D \)/ { print $2; exit }' "$def")
if [ -z "$spare" ] || [ -z "$net" ]; then
  echo "FAIL spare_loaded_output: no INVx1 spare or no net into a D pin in $def"
  exit 1
fi
head="    - $net " pin="( $spare Y ) " awk '
  BEGIN { head = ENVIRON["head"]; pin = ENVIRON["pin"] }
  /^NETS / { nets = 1 }
  nets && index($0, head) == 1 { $0 = head pin substr($0, length(head) + 1); joined++ }
  { print }
  END { if (joined != 1) exit 1 }
' "$def" > "$work/loaded.def"
if [ $? -ne 0 ]; then
  echo "FAIL spare_loaded_output: net $net was not found once"
  exit 1
fi

python3 "$root/scripts/checks/spares.py" --def "$work/loaded.def" --lef-dir "$lef_dir" > "$work/check.log" 2>&1
status=$?
grep '^FAIL\|^SPARE CHECK' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL spare_loaded_output: the check gave status $status on a loaded spare output, not 1"
  exit 1
fi
if ! grep -qF "FAIL $spare: output loaded (Y on net $net reaches" "$work/check.log"; then
  echo "FAIL spare_loaded_output: the check did not name output Y of $spare"
  exit 1
fi
echo "PASS spare_loaded_output: $spare driving net $net is refused"
