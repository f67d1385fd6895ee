#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
def=${1:-$root/build/rxcorr/6_final.def}
lef_dir=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}/lef
work=$root/build/checks/cases/spare_untied_input
rm -rf "$work"
mkdir -p "$work"

# The layout as it stands must pass, or the case would prove nothing.
python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/good.log"
  echo "FAIL spare_untied_input: the spare check does not pass $def as it stands"
  exit 1
fi

# Input A of the first NAND2 spare comes off its tie net onto a net of its own
# that nothing drives.
spare=$(awk '$1 == "-" && $2 ~ /^spare_[0-9][0-9][0-9]_nand2$/ { print $2; exit }' "$def")
if [ -z "$spare" ]; then
  echo "FAIL spare_untied_input: no NAND2 spare in $def"
  exit 1
fi
awk -v pin="( $spare A )" '
  /^NETS [0-9]+ ;/ { print "NETS " $2 + 1 " ;"; next }
  /^END NETS/ { print "    - spare_case_floating " pin " + USE SIGNAL ;" }
  (at = index($0, pin)) > 0 { $0 = substr($0, 1, at - 1) substr($0, at + length(pin)); moved++ }
  { print }
  END { if (moved != 1) exit 1 }
' "$def" > "$work/untied.def"
if [ $? -ne 0 ]; then
  echo "FAIL spare_untied_input: $spare A is not on exactly one net in $def"
  exit 1
fi

python3 "$root/scripts/checks/spares.py" --def "$work/untied.def" --lef-dir "$lef_dir" > "$work/check.log" 2>&1
status=$?
grep '^FAIL\|^SPARE CHECK' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL spare_untied_input: the check gave status $status on a floating spare input, not 1"
  exit 1
fi
if ! grep -qF "FAIL $spare: input not tied (A on net spare_case_floating, driven by nothing)" "$work/check.log"; then
  echo "FAIL spare_untied_input: the check did not name input A of $spare"
  exit 1
fi
echo "PASS spare_untied_input: the floating input of $spare is refused"
