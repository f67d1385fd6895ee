#!/usr/bin/env python3
import argparse
import collections
import re
import sys

RESULT = re.compile(r"^RESULT case=(\d+) checks=(\d+) failures=(\d+) applies=(\d+) loads=(\d+) "
                    r"cancelled_core=(\d+) cancelled_ring=(\d+) margin_fall=(\S+) margin_rise=(\S+) "
                    r"late=([01]) \[(.*)\]\s*$")
TAG = re.compile(r"([A-Z][A-Z0-9_]*)\(([^()]*)\)")
EXAMPLES = 3


def cases_of(count):
    return "%d case%s" % (count, "" if count == 1 else "s")


def read_cases(path):
    cases = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            options = dict(re.findall(r"\+(\w+)=(\S+)", line))
            cases[int(options["case"])] = (options, line.strip())
    return cases


def read_results(path):
    results = collections.defaultdict(list)
    unreadable = []
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("RESULT"):
                continue
            match = RESULT.match(line)
            if match:
                results[int(match.group(1))].append(match)
            else:
                unreadable.append(line.strip())
    return results, unreadable


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", help="case list, one line of plusargs a case")
    parser.add_argument("results", help="RESULT lines of the runs, in any order")
    args = parser.parse_args()

    errors = []
    try:
        cases = read_cases(args.cases)
        results, unreadable = read_results(args.results)
    except (OSError, KeyError, ValueError) as error:
        print("HANDSHAKE CHECK FAIL: %s" % error)
        return 1

    # COUNTS
    if not cases:
        errors.append("%s holds no case" % args.cases)
    if not results and not unreadable:
        errors.append("%s holds no RESULT line" % args.results)
    missing = sorted(set(cases) - set(results))
    unknown = sorted(set(results) - set(cases))
    repeated = sorted(number for number, matches in results.items() if len(matches) > 1)
    lines = sum(len(matches) for matches in results.values()) + len(unreadable)
    if lines != len(cases):
        errors.append("%d RESULT lines for %d cases" % (lines, len(cases)))
    for numbers, what in ((missing, "no RESULT line for %s"), (unknown, "RESULT lines for %s not in the list"),
                          (repeated, "more than one RESULT line for %s")):
        if numbers:
            first = ", ".join(str(number) for number in numbers[:EXAMPLES])
            errors.append(what % cases_of(len(numbers)) + ", first " + first)
    for line in unreadable[:EXAMPLES]:
        errors.append("unreadable line: %s" % line[:160])

    # CASES
    families = collections.Counter()
    tags = collections.Counter()
    examples = collections.defaultdict(list)
    totals = collections.Counter()
    least = {}
    late_asked = late_taken = failed = 0
    for number in sorted(set(cases) & set(results)):
        options, line = cases[number]
        match = results[number][0]
        mode = "test mode" if options.get("test_mode") == "1" else "functional mode"
        families[options.get("family", "-")] += 1
        checks, failures = int(match.group(2)), int(match.group(3))
        totals["checks"] += checks
        for index, name in ((4, "applies"), (5, "loads"), (6, "cancelled_core"), (7, "cancelled_ring")):
            totals[name] += int(match.group(index))
        if "late" in options:
            late_asked += 1
            late_taken += int(match.group(10))

        found = TAG.findall(match.group(11))
        if failures and not found:
            found = [("UNNAMED", match.group(11))]
        if not checks:
            found.append(("NO_CHECK", "the case judged nothing"))
        details = {}
        for tag, detail in found:
            details.setdefault(tag, detail)
        failed += bool(details)
        for tag, detail in details.items():
            tags[tag] += 1
            if len(examples[tag]) < EXAMPLES:
                examples[tag].append("case %d: %s\n    %s" % (number, detail, line))

        for index, name in ((8, "margin_fall"), (9, "margin_rise")):
            if match.group(index) == "-":
                continue
            value = float(match.group(index))
            key = (mode, name)
            if key not in least or value < least[key][0]:
                least[key] = (value, number)

    # SUMMARY
    print("%s: %s" % (cases_of(len(cases)), ", ".join("%s %d" % item for item in sorted(families.items()))))
    print("%d checks judged, %d applies, %d loads, %d cancelled by the core reset, %d by the ring reset" % (
        totals["checks"], totals["applies"], totals["loads"], totals["cancelled_core"], totals["cancelled_ring"]))
    print("late synchronizer taken in %d of the %d cases that ask for one" % (late_taken, late_asked))
    for (mode, name), (value, number) in sorted(least.items()):
        print("least %s, %s: %.3f ns (case %d)" % (name, mode, value, number))
    for tag, count in sorted(tags.items()):
        print("%s: %s" % (tag, cases_of(count)))
        for example in examples[tag]:
            print("  " + example)
    if tags:
        errors.append("%s failed: %s" % (cases_of(failed), ", ".join("%s %d" % item for item in sorted(tags.items()))))

    for error in errors:
        print("HANDSHAKE CHECK FAIL: " + error)
    if errors:
        return 1
    print("HANDSHAKE CHECK PASS: %s, no failure" % cases_of(len(cases)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
