#!/bin/sh
set -u
here=$(dirname "$0")
root=$here/../../..
check=$root/scripts/check_floorplan.tcl

if ! tclsh "$check" "$here/good.def" -only pins > /tmp/floorplan_pins_good.log 2>&1; then
  cat /tmp/floorplan_pins_good.log
  echo "FAIL: the unchanged pins were refused"
  exit 1
fi

tclsh "$check" "$here/pin_on_east.def" -only pins > /tmp/floorplan_pins_bad.log 2>&1
status=$?
cat /tmp/floorplan_pins_bad.log
if [ "$status" -ne 1 ]; then
  echo "FAIL: the check exited with $status on a pin on the wrong side"
  exit 1
fi
if ! grep -q 'adc_data\[0\] is on the east side, not west' /tmp/floorplan_pins_bad.log; then
  echo "FAIL: the check did not name the moved pin"
  exit 1
fi
echo "PASS: the moved pin was found"
