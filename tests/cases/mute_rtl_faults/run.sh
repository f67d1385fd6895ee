#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cd "$root"

# The first argument is a copy of the sources, the rest the command
# that runs a bench. Each fault is planted in a copy of it, and the mute run
# must fail on it.
source_copy=$1
shift
status=0
for patch in "$here"/*.patch; do
  name=$(basename "$patch" .patch)
  work=build/checks/cases/mute_rtl_faults/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$source_copy"/. "$work"/
  if ! patch -d "$work" -p1 --quiet < "$patch"; then
    echo "FAIL mute_rtl_faults: $name does not apply"
    status=1
    continue
  fi
  python3 - "$source_copy" "$work" > "$work/bench.f" <<'PY'
import json, os, sys
source, work = sys.argv[1], sys.argv[2]
design = json.load(open(work + "/design.json"))
for path in design["bench"]["files"] + design["files"]:
    print(os.path.join(work, os.path.relpath(path, source)) if path.startswith(source) else os.path.join(work, path))
PY
  log=$work/mute.log
  "$@" -f "$work/bench.f" +test=mute > "$log" 2>&1
  run=$?
  if [ "$run" -eq 0 ] && grep -qx 'BENCH PASS' "$log"; then
    echo "FAIL mute_rtl_faults: the mute run passed $name"
    status=1
  elif ! grep -q 'BENCH FAIL' "$log"; then
    tail -5 "$log"
    echo "FAIL mute_rtl_faults: the mute run on $name ended without a verdict"
    status=1
  else
    echo "PASS mute_rtl_faults: $name refused ($(grep -m1 -i 'error\|mismatch' "$log" | cut -c1-100))"
  fi
done
exit $status
