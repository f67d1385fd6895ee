#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/checks/cases/mutant_pair_second
mkdir -p "$out"
cd "$root"
status=0

# A sequence bit loaded two cycles late reaches dec_second with the tag word of a firing.
# The comparison must not close, and the outputs alone must give a counterexample in which
# the field comparison fails.
log=$out/second_late.log
sh formal/prove_mutant.sh "$here/second_late.patch" "$out/second_late" compare outputs > "$log" 2>&1
result=$?
cat "$log"
line=$(grep -n 'assert (fields_same);' "$out/second_late/formal/rxc_formal_mutant.sv" | cut -d: -f1)
if [ "$result" -eq 0 ]; then
  echo "FAIL mutant_pair_second: the late sequence bit was passed"
  status=1
elif ! grep -q '^COMPARE FAIL' "$log" || ! grep -q '^OUTPUTS FAIL' "$log"; then
  echo "FAIL mutant_pair_second: the late sequence bit did not fail both checks"
  status=1
elif [ -z "$line" ] || ! grep -q "failed assertion .*rxc_formal_mutant.sv:$line\." "$log"; then
  echo "FAIL mutant_pair_second: the counterexample is not a difference in the output fields"
  status=1
else
  echo "PASS mutant_pair_second: the late sequence bit shows at dec_second"
fi

# A sequence bit that reaches the beam number must fail the cone check.
log=$out/second_in_beam.log
sh formal/prove_mutant.sh "$here/second_in_beam.patch" "$out/second_in_beam" cone > "$log" 2>&1
result=$?
cat "$log"
if [ "$result" -eq 0 ] || ! grep -q '^CONE FAIL' "$log"; then
  echo "FAIL mutant_pair_second: the cone check passed a sequence bit in the beam number"
  status=1
elif ! grep -q 'selection is not empty: @others w:pair_second' "$out/second_in_beam/formal/cone.log"; then
  echo "FAIL mutant_pair_second: the cone check failed for another reason"
  status=1
else
  echo "PASS mutant_pair_second: the cone check found pair_second in another output's cone"
fi

exit $status
