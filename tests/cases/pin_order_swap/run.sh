#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/checks/cases/pin_order_swap
mkdir -p "$out"

if ! tclsh "$root/scripts/pin_order.tcl" "$root/tests/cases/floorplan_pins/good.def" "$out/good.tsv" > "$out/good.log" 2>&1; then
  cat "$out/good.log"
  echo "FAIL pin_order_swap: the placed pins were refused"
  exit 1
fi

tclsh "$root/scripts/pin_order.tcl" "$here/clocks_swapped.def" "$out/swapped.tsv" > "$out/swapped.log" 2>&1
status=$?
cat "$out/swapped.log"
if [ "$status" -ne 1 ]; then
  echo "FAIL pin_order_swap: the pin order exited with $status on clk_f and clk_ring swapped"
  exit 1
fi
if ! grep -qF 'PIN ORDER FAIL: south edge, position 13: clk_ring in the DEF, clk_f in flow/pins.tcl' "$out/swapped.log"; then
  echo "FAIL pin_order_swap: the pin order did not name the swapped pins"
  exit 1
fi
echo "PASS pin_order_swap: the swapped pins were refused"
