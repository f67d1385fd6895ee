#!/bin/sh
set -u
here=$(dirname "$0")
root=$here/../../..
check=$root/scripts/check_floorplan.tcl

if ! tclsh "$check" "$here/floorplan.def" -vias "$here/channel_only.rpt" -only vias > /tmp/grid_vias_good.log 2>&1; then
  cat /tmp/grid_vias_good.log
  echo "FAIL: a stack on a channel strap fed from both sides was refused"
  exit 1
fi

tclsh "$check" "$here/floorplan.def" -vias "$here/macro_via.rpt" -only vias > /tmp/grid_vias_bad.log 2>&1
status=$?
cat /tmp/grid_vias_bad.log
if [ "$status" -ne 1 ]; then
  echo "FAIL: the check exited with $status on a failed macro via and a failed stack on a full strap"
  exit 1
fi
if ! grep -q '2 failed vias (1 Obstructed - core - M6 -> M9, 1 Build - macros - ' /tmp/grid_vias_bad.log; then
  echo "FAIL: the check did not count both failed vias"
  exit 1
fi
echo "PASS: the failed macro via and the stack on a full strap were found"
