#!/bin/sh
# A clk_h bypass held at 1 in test mode leaves the clk_h registers without a
# clock in shift, which no port shows in functional simulation. The scan
# check must refuse the final netlist with that fault planted in a copy.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rxcorr}
netlist=$build/6_final.v
work=build/checks/cases/scan_clk_h_bypass
log=$root/$work.log
mkdir -p "$root/$work"
cd "$root"

if [ ! -f "$netlist" ]; then
  echo "FAIL scan_clk_h_bypass: $netlist is missing"
  exit 1
fi

# The mux is an AND-OR cell whose B pair is the test branch: B1 the delayed
# clk_f, B2 test_mode. Its B1 is tied to 1.
python3 - "$netlist" "$root/$work/rxcorr.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cell = re.search(r'\\u_clocks\.u_mux_h\.u_mux\s+\((.*?)\);', text, re.S)
if not cell or '.B1(' not in cell.group(1):
    sys.exit("no clk_h bypass mux with a B1 pin in the netlist")
pins = re.sub(r'\.B1\([^)]*\)', ".B1(1'b1)", cell.group(1), count=1)
text = text[:cell.start(1)] + pins + text[cell.end(1):]
open(sys.argv[2], 'w').write(text)
PY
[ $? -eq 0 ] || { echo "FAIL scan_clk_h_bypass: could not plant the fault"; exit 1; }

make --no-print-directory -f scripts/checks/checks.mk check-scan CHECK_CHAINS= \
  CHECK_NETLIST="$work/rxcorr.v" CHECK_DIR=$work > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  tail -20 "$log"
  echo "FAIL scan_clk_h_bypass: the scan check passed with clk_h stopped in shift"
  exit 1
fi
if ! grep -q 'SCAN CHECK FAIL: chain [0-7] does not shift' "$log"; then
  tail -20 "$log"
  echo "FAIL scan_clk_h_bypass: the scan check did not name a chain"
  exit 1
fi
grep 'SCAN CHECK FAIL' "$log"
echo "PASS scan_clk_h_bypass: the stopped clk_h was refused"
