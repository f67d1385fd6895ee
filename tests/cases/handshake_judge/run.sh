#!/bin/sh
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
log=$root/build/checks/cases/handshake_judge.log
mkdir -p "$(dirname "$log")"

# Nineteen cases of the check's list with their results on the design must
# pass. The same results with one line removed, with one line taken from the
# early clear fault and with one line twice, empty results and an empty case
# list must each be refused with their own message.
judge() {
  python3 "$root/scripts/checks/handshake_judge.py" "$here/$1" "$here/$2" > "$log" 2>&1
}

status=0
if ! judge cases.txt results.txt; then
  cat "$log"
  echo "FAIL handshake_judge: the results of the design were refused"
  status=1
fi

while read -r cases results message; do
  if judge "$cases" "$results"; then
    cat "$log"
    echo "FAIL handshake_judge: $cases with $results was passed"
    status=1
  elif ! grep -q "^HANDSHAKE CHECK FAIL: .*$message" "$log"; then
    cat "$log"
    echo "FAIL handshake_judge: $cases with $results was refused without '$message'"
    status=1
  fi
done <<'INPUTS'
cases.txt missing_line.txt no RESULT line for 1 case, first 7000
cases.txt failed_line.txt 1 case failed: CANCELLED_LOAD 1
cases.txt repeated_line.txt 20 RESULT lines for 19 cases
cases.txt empty.txt holds no RESULT line
empty.txt results.txt holds no case
INPUTS
[ $status -eq 0 ] && echo "PASS handshake_judge: a missing, a failed and a repeated line, empty results and an empty list were refused"
exit $status
