#!/bin/sh
set -u
if [ $# -lt 2 ]; then
  echo "usage: $0 PATCH OUT [feed] [cone] [queue] [compare] [outputs] [reach]"
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
patch_file=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
out=$2
shift 2
checks=${*:-feed cone queue compare reach}

# STAGE
rm -rf "$out"
mkdir -p "$out/rtl" "$out/models" "$out/formal" "$out/mutant"
out=$(cd "$out" && pwd)
cp "$root"/rtl/*.sv "$out/rtl/"
cp "$root"/tb/models/*.sv "$out/models/"
cp "$root"/formal/*.sv "$root"/formal/*.sby "$root"/formal/*.f "$root"/formal/*.ys "$out/formal/"

mutant=$out/mutant/rxc_decimator_mutant.sv
cp "$root/rtl/rxc_decimator.sv" "$mutant"
if ! patch -s "$mutant" < "$patch_file"; then
  echo "MUTANT FAIL: $patch_file does not apply to rtl/rxc_decimator.sv"
  exit 1
fi
sed -i 's/^module rxc_decimator (/module rxc_decimator_mutant (/' "$mutant"
if ! grep -q '^module rxc_decimator_mutant (' "$mutant"; then
  echo "MUTANT FAIL: the module header of the copy was not renamed"
  exit 1
fi

# CHECKS
# sby exits 0 when every assertion holds and 2 on a counterexample. Anything else, a
# timeout included, is an error and fails the check.
cd "$out/formal"
status=0

summary() {
  grep -E 'summary: +(engine_0|failed assertion|counterexample)' "$1" | sed 's/^SBY *[0-9:]* //'
}

judge() {
  name=$(echo "$1" | tr a-z A-Z)
  if [ "$2" -eq 0 ]; then
    echo "$name PASS"
  else
    echo "$name FAIL: see $out/formal/$1.log"
    status=1
  fi
}

feed_pid=
case " $checks " in
  *" feed "*)
    {
      sby -f feed.sby prove > feed.log 2>&1
      echo $? > feed.status
      sby -f feed.sby reach > feed_reach.log 2>&1
      echo $? > feed_reach.status
    } &
    feed_pid=$!
    ;;
esac

for check in $checks; do
  case $check in
    feed)
      ;;
    cone)
      yosys -q -l cone.log cone.ys > /dev/null 2>&1
      result=$?
      if [ "$result" -eq 0 ]; then
        echo "CONE PASS: $(sed -n 2p cone.txt | cut -d' ' -f1) of $(sed -n 1p cone.txt | cut -d' ' -f1)" \
          "registers reach the other outputs, and pair_second is not one of them"
      else
        grep -m 1 'ERROR' cone.log
        judge cone 1
      fi
      ;;
    queue|compare|outputs)
      sby -f mutant.sby "$check" > "$check.log" 2>&1
      result=$?
      summary "$check.log"
      judge "$check" "$result"
      ;;
    reach)
      # The assertion says that the copies' sequence bits never differ in a kept beam
      # outside a reset, so its counterexample is the witness.
      sby -f mutant.sby reach > reach.log 2>&1
      result=$?
      summary reach.log
      if [ "$result" -eq 2 ] && grep -q 'counterexample trace' reach.log; then
        echo "REACH PASS: the mutant's sequence bit differs in a kept beam"
      else
        echo "REACH FAIL: no witness of the mutant's difference, see $out/formal/reach.log"
        status=1
      fi
      ;;
    *)
      echo "unknown check $check"
      status=1
      ;;
  esac
done

if [ -n "$feed_pid" ]; then
  wait "$feed_pid"
  summary feed.log
  judge feed "$(cat feed.status)"
  summary feed_reach.log
  if [ "$(cat feed_reach.status)" -eq 2 ] && grep -q 'counterexample trace' feed_reach.log; then
    echo "FEED REACH PASS: a frame's last slot is followed by a tag frame with the other sequence bit"
  else
    echo "FEED REACH FAIL: no witness of a sequence change after a frame, see $out/formal/feed_reach.log"
    status=1
  fi
fi

if [ "$status" -eq 0 ]; then
  echo "CHECKS PASS: $(basename "$patch_file"), $checks"
else
  echo "CHECKS FAIL: $(basename "$patch_file")"
fi
exit $status
