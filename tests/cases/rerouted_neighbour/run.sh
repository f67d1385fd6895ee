#!/bin/sh
# The rerouted-net check must refuse a fix whose routing moved a neighbour
# that is not on the fix's list, and pass once the list names it.
here=$(dirname "$0")
if python3 scripts/eco/rerouted.py "$here/release.def" "$here/fix.def" --list "$here/nets.txt" > /dev/null; then
  echo "FAIL rerouted_neighbour: a moved neighbour was not refused"
  exit 1
fi
list=$(mktemp)
printf "fixed_net\neco_new\nneighbour\n" > "$list"
if ! python3 scripts/eco/rerouted.py "$here/release.def" "$here/fix.def" --list "$list" > /dev/null; then
  rm -f "$list"
  echo "FAIL rerouted_neighbour: the full list was refused"
  exit 1
fi
rm -f "$list"
echo "pass rerouted_neighbour"
