#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/scan_chain_table.log
mkdir -p "$(dirname "$log")"
cd "$root"

# The netlist of the gated-chain case has three flops on every chain; the
# table asks for four on chain 5.
python3 scripts/checks/scan_chains.py tests/cases/scan_gated_chain/rxcorr.v \
  --plusargs build/checks/cases/scan_chain_table.plusargs --lengths "$here/lengths.tsv" > "$log" 2>&1
status=$?
if [ "$status" -eq 0 ]; then
  cat "$log"
  echo "FAIL scan_chain_table: the chain tracer passed a chain shorter than its table"
  exit 1
fi
if ! grep -q 'SCAN CHAIN ERROR chain 5: 3 flops, the table gives 4' "$log" || grep -q 'SCAN CHAIN ERROR chain [0-46-7]' "$log"; then
  cat "$log"
  echo "FAIL scan_chain_table: the chain tracer did not name chain 5 alone"
  exit 1
fi
echo "PASS scan_chain_table: chain 5 was refused"
