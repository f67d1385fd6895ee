#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/checks/cases/scan_spare_count
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# The gated-chain netlist, whose chains are sound, with one spare group that
# has lost a flop: one spare flop for one group must be refused.
awk '/^endmodule/ {
  print "  wire spare_000_lo;"
  print "  TIELOx1_ASAP7_75t_R spare_000_tie_lo (.L(spare_000_lo));"
  print "  SDFHx1_ASAP7_75t_R spare_000_flop_a (.CLK(spare_000_lo), .D(spare_000_lo), .SE(spare_000_lo), .SI(spare_000_lo));"
} { print }' tests/cases/scan_gated_chain/rxcorr.v > "$work/rxcorr.v"

python3 scripts/checks/scan_chains.py "$work/rxcorr.v" --plusargs "$work/scan.plusargs" > "$work/check.log" 2>&1
status=$?
cat "$work/check.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL scan_spare_count: the chain tracer passed one spare flop for one group"
  exit 1
fi
if ! grep -q '^SCAN CHAIN ERROR 1 spare flops left out of the chains, not twice the 1 spare groups' "$work/check.log"; then
  echo "FAIL scan_spare_count: the chain tracer did not name the spare count"
  exit 1
fi
echo "PASS scan_spare_count: one spare flop for one group was refused"
