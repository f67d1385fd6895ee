#!/bin/sh
# The patched bench's apply run must refuse release 2.1's final netlist,
# which has no frame status register. Arguments: the release netlist, the
# patched copy's folder and the check folder to use.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
netlist=$1
copy=$2
work=$3
log=$work/case.log
mkdir -p "$work"
make --no-print-directory -C "$root" check-netlist-run CHECK_NETLIST="$netlist" CHECK_DIR="$work" \
  CHECK_BENCH="$copy/model/rxcorr_model.sv $copy/tb/rxcorr_stimulus_pkg.sv $copy/tb/tb_rxcorr.sv" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  cat "$log"
  echo "FAIL netlist_run_old_fix: release 2.1's netlist passed the frame status cases"
  exit 1
fi
if ! grep -q 'ERROR register c3 read' "$log"; then
  tail -20 "$log"
  echo "FAIL netlist_run_old_fix: the run failed, but not on a read of 0xC3"
  exit 1
fi
echo "PASS netlist_run_old_fix: release 2.1's netlist is refused on a read of 0xC3"
