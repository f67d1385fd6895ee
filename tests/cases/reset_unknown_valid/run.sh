#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/reset_unknown_valid.log
mkdir -p "$(dirname "$log")"
cd "$root"

make --no-print-directory -f scripts/checks/checks.mk check-reset \
  CHECK_NETLIST="$here/rxcorr.v" CHECK_DIR=build/checks/cases/reset_unknown_valid > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  cat "$log"
  echo "FAIL reset_unknown_valid: the reset check passed an unknown env_valid"
  exit 1
fi
if ! grep -q 'UNKNOWN env_valid' "$log" || ! grep -q 'RESET CHECK FAIL' "$log"; then
  cat "$log"
  echo "FAIL reset_unknown_valid: the reset check did not name env_valid"
  exit 1
fi
if grep -q 'UNKNOWN \(env_first\|env_beam\|ring_out\|scan_out\)' "$log"; then
  cat "$log"
  echo "FAIL reset_unknown_valid: the reset check refused a known output"
  exit 1
fi
echo "PASS reset_unknown_valid: env_valid was found unknown"
