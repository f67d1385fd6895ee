#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/scan_gated_chain.log
mkdir -p "$(dirname "$log")"
cd "$root"

make --no-print-directory -f scripts/checks/checks.mk check-scan CHECK_CHAINS= \
  CHECK_NETLIST="$here/rxcorr.v" CHECK_DIR=build/checks/cases/scan_gated_chain > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  cat "$log"
  echo "FAIL scan_gated_chain: the scan check passed a chain that cannot shift"
  exit 1
fi
if ! grep -q 'SCAN CHECK FAIL: chain 6 does not shift' "$log"; then
  cat "$log"
  echo "FAIL scan_gated_chain: the scan check did not name chain 6"
  exit 1
fi
if grep -q 'SCAN CHECK FAIL: chain [0-57]' "$log"; then
  cat "$log"
  echo "FAIL scan_gated_chain: the scan check refused a good chain"
  exit 1
fi
echo "PASS scan_gated_chain: chain 6 was refused"
