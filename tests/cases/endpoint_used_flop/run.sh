#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
reports=$here/../endpoint_spare_count
work=$root/build/checks/cases/endpoint_used_flop
rm -rf "$work"
mkdir -p "$work"
printf '# Spare cells taken into use by an ECO\nspare_001_flop_b\n' > "$work/used.txt"
judge="python3 $root/scripts/checks/endpoint_judge.py --def $reports/layout.def --mode func --used $work/used.txt"

# The two groups of the spare count case with spare_001_flop_b in use. A
# report that still lists its clock pin as unclocked must be refused.
$judge "$reports/good.log" > "$work/unclocked.log" 2>&1
status=$?
cat "$work/unclocked.log"
if [ "$status" -eq 0 ]; then
  echo "FAIL endpoint_used_flop: a used spare flop without a clock was passed"
  exit 1
fi
if ! grep -q 'ENDPOINT CHECK ERROR func mode: used spare flop spare_001_flop_b/CLK is unclocked' "$work/unclocked.log"; then
  echo "FAIL endpoint_used_flop: the unclocked used flop was not named"
  exit 1
fi

# The report without that pin, as for a clocked flop, must pass with three
# tied pins left out.
if ! $judge "$reports/missing_flop.log" > "$work/clocked.log" 2>&1 \
  || ! grep -q 'func mode: 2 spare groups, 1 used spare flops, 3 tied spare flop clock pins left out' "$work/clocked.log"; then
  cat "$work/clocked.log"
  echo "FAIL endpoint_used_flop: three tied pins for two groups less one used flop were refused"
  exit 1
fi

# A name in the list that is no spare of the layout must be refused.
printf 'spare_002_flop_a\n' > "$work/unknown.txt"
python3 "$root/scripts/checks/endpoint_judge.py" --def "$reports/layout.def" --mode func --used "$work/unknown.txt" \
  "$reports/good.log" > "$work/unknown.log" 2>&1
status=$?
if [ "$status" -eq 0 ] || ! grep -q 'spare_002_flop_a is in the used-spare list but is no spare' "$work/unknown.log"; then
  cat "$work/unknown.log"
  echo "FAIL endpoint_used_flop: a used name that is no spare was passed"
  exit 1
fi
echo "PASS endpoint_used_flop: a used spare flop left unclocked is refused, and passes once clocked"
