#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
def=${1:-$root/build/rxcorr/6_final.def}
lef_dir=${PLATFORM_DIR:-${FLOW_HOME:?set FLOW_HOME or PLATFORM_DIR}/platforms/asap7}/lef
work=$root/build/checks/cases/spare_on_chain
rm -rf "$work"
mkdir -p "$work"

# The layout as it stands must pass, or the case would prove nothing.
python3 "$root/scripts/checks/spares.py" --def "$def" --lef-dir "$lef_dir" > "$work/good.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$work/good.log"
  echo "FAIL spare_on_chain: the spare check does not pass $def as it stands"
  exit 1
fi

# The first spare flop is stitched into a scan chain: its SI leaves the tie
# net for the first design net from a QN to an SI, and its QN drives the SI
# that net fed before.
spare=$(awk '$1 == "-" && $2 ~ /^spare_[0-9][0-9][0-9]_flop_a$/ { print $2; exit }' "$def")
link=$(awk '
  /^NETS / { nets = 1 }
  nets && $1 == "-" && $2 !~ /^spare_/ && / QN \)/ && match($0, /\( [^ ]+ SI \)/) {
    print $2; print substr($0, RSTART, RLENGTH); exit
  }' "$def")
net=$(printf '%s\n' "$link" | sed -n 1p)
next_si=$(printf '%s\n' "$link" | sed -n 2p)
next_pin=${next_si#( }
next_pin=${next_pin% )}
if [ -z "$spare" ] || [ -z "$net" ]; then
  echo "FAIL spare_on_chain: no spare flop or no chain net in $def"
  exit 1
fi
head="    - $net " tied="( $spare SI )" next_si="$next_si" spare="$spare" awk '
  BEGIN { head = ENVIRON["head"]; tied = ENVIRON["tied"]; next_si = ENVIRON["next_si"]; spare = ENVIRON["spare"] }
  /^NETS [0-9]+ ;/ { print "NETS " $2 + 1 " ;"; nets = 1; next }
  /^END NETS/ { print "    - spare_case_chain ( " spare " QN ) " next_si " + USE SIGNAL ;" }
  nets && (at = index($0, tied)) > 0 { $0 = substr($0, 1, at - 1) substr($0, at + length(tied)); untied++ }
  nets && index($0, head) == 1 {
    at = index($0, next_si)
    $0 = substr($0, 1, at - 1) tied substr($0, at + length(next_si))
    stitched++
  }
  { print }
  END { if (untied != 1 || stitched != 1) exit 1 }
' "$def" > "$work/chain.def"
if [ $? -ne 0 ]; then
  echo "FAIL spare_on_chain: $spare SI or net $net was not found once"
  exit 1
fi

python3 "$root/scripts/checks/spares.py" --def "$work/chain.def" --lef-dir "$lef_dir" > "$work/check.log" 2>&1
status=$?
grep '^FAIL\|^SPARE CHECK' "$work/check.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL spare_on_chain: the check gave status $status on a spare flop in a chain, not 1"
  exit 1
fi
found=$(grep -F "FAIL $spare: on a scan chain (SI on net $net," "$work/check.log")
case "$found" in
  *"; QN drives $next_pin)") ;;
  *)
    echo "FAIL spare_on_chain: the check did not name both the SI and the QN of $spare"
    exit 1
    ;;
esac
echo "PASS spare_on_chain: $spare stitched in at net $net is refused"
