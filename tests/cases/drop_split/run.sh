#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/drop_split.log
mkdir -p "$(dirname "$log")"

# Run 25's drop on both rails, a ground rail alone over its share, and a
# report without the ground rail's figure must each be refused.
status=0
for input in run_25 ground_only no_ground; do
  python3 "$root/scripts/checks/drop_split.py" "$here/$input.json" --limit VDD=2.25 --limit VSS=1.60 > "$log" 2>&1
  if [ $? -eq 0 ]; then
    cat "$log"
    echo "FAIL drop_split: $input was passed"
    status=1
  fi
done
python3 "$root/scripts/checks/drop_split.py" "$here/ground_only.json" --limit VDD=2.25 --limit VSS=1.60 > "$log" 2>&1
if ! grep -q '^FAIL VSS: 1.700%' "$log" || ! grep -q '^pass VDD: 2.100%' "$log"; then
  cat "$log"
  echo "FAIL drop_split: the rails were not judged apart"
  status=1
fi
[ $status -eq 0 ] && echo "PASS drop_split: both rails over, the ground rail alone over and a missing figure were refused"
exit $status
