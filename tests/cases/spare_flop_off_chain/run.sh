#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/checks/cases/spare_flop_off_chain
rm -rf "$work"
mkdir -p "$work"
cd "$root"

# SPARE GROUPS
# The gated-chain netlist, whose chains are sound, with two spare groups of a
# tie cell and two flops each. The used list takes spare_001_flop_a.
spares='
  wire spare_000_lo;
  TIELOx1_ASAP7_75t_R spare_000_tie_lo (.L(spare_000_lo));
  SDFHx1_ASAP7_75t_R spare_000_flop_a (.CLK(spare_000_lo), .D(spare_000_lo), .SE(spare_000_lo), .SI(spare_000_lo));
  SDFHx1_ASAP7_75t_R spare_000_flop_b (.CLK(spare_000_lo), .D(spare_000_lo), .SE(spare_000_lo), .SI(spare_000_lo));
  wire spare_001_lo;
  TIELOx1_ASAP7_75t_R spare_001_tie_lo (.L(spare_001_lo));
  SDFHx1_ASAP7_75t_R spare_001_flop_b (.CLK(spare_001_lo), .D(spare_001_lo), .SE(spare_001_lo), .SI(spare_001_lo));'
tied='  SDFHx1_ASAP7_75t_R spare_001_flop_a (.CLK(spare_001_lo), .D(spare_001_lo), .SE(spare_001_lo), .SI(spare_001_lo));'
stitched='  wire spare_001_q;
  SDFHx1_ASAP7_75t_R spare_001_flop_a (.QN(spare_001_q), .CLK(clk_f), .D(spare_001_q), .SE(scan_en), .SI(chain3_q0));'
netlist=tests/cases/scan_gated_chain/rxcorr.v
printf '# Spare cells taken into use by an ECO\nspare_001_flop_a\n' > "$work/used.txt"
printf '# Spare cells taken into use by an ECO\n' > "$work/none.txt"

sed '/^endmodule/d' "$netlist" > "$work/off_chain.v"
printf '%s\n%s\nendmodule\n' "$spares" "$tied" >> "$work/off_chain.v"

# Stitched between the first two flops of chain 3, clocked and on scan_en.
sed -e '/^endmodule/d' -e 's/\.SI(chain3_q0)/.SI(spare_001_q)/' "$netlist" > "$work/on_chain.v"
printf '%s\n%s\nendmodule\n' "$spares" "$stitched" >> "$work/on_chain.v"
if [ "$(grep -c 'SI(spare_001_q)' "$work/on_chain.v")" -ne 1 ]; then
  echo "FAIL spare_flop_off_chain: the SI of chain3.reg1 was not moved once"
  exit 1
fi

trace() {
  python3 scripts/checks/scan_chains.py "$work/$1.v" --plusargs "$work/$1_$2.plusargs" --used "$work/$2.txt" \
    > "$work/$1_$2.log" 2>&1
}

# BAD INPUT
# The listed flop still tied off and on no chain.
trace off_chain used
status=$?
cat "$work/off_chain_used.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL spare_flop_off_chain: the chain tracer passed a used spare flop on no chain"
  exit 1
fi
if ! grep -q '^SCAN CHAIN ERROR used spare flop spare_001_flop_a is on no chain$' "$work/off_chain_used.log"; then
  echo "FAIL spare_flop_off_chain: the chain tracer did not name spare_001_flop_a"
  exit 1
fi
if [ "$(grep -c '^SCAN CHAIN ERROR' "$work/off_chain_used.log")" -ne 1 ]; then
  echo "FAIL spare_flop_off_chain: the chain tracer refused more than the loose flop"
  exit 1
fi

# GOOD INPUT
# The listed flop stitched into chain 3 must pass, with chain 3 one flop longer.
if ! trace on_chain used; then
  cat "$work/on_chain_used.log"
  echo "FAIL spare_flop_off_chain: the chain tracer refused a used spare flop stitched into chain 3"
  exit 1
fi
if ! grep -q '^spare groups 2, spare flops left out 3, used spare flops 1$' "$work/on_chain_used.log" \
  || ! grep -q '^ *3 *4 ' "$work/on_chain_used.log"; then
  cat "$work/on_chain_used.log"
  echo "FAIL spare_flop_off_chain: the stitched flop was not counted on chain 3"
  exit 1
fi

# The same stitched flop is refused when the list leaves it out.
trace on_chain none
status=$?
if [ "$status" -eq 0 ] || ! grep -q '^SCAN CHAIN ERROR 1 spare flops are on a chain, such as spare_001_flop_a' \
  "$work/on_chain_none.log"; then
  cat "$work/on_chain_none.log"
  echo "FAIL spare_flop_off_chain: an unlisted spare flop on chain 3 was not refused"
  exit 1
fi
echo "PASS spare_flop_off_chain: a used spare flop on no chain is refused, and passes once stitched into chain 3"
