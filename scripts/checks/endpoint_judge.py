#!/usr/bin/env python3
"""Judges the check_setup report of one mode: no unclocked register and no
unconstrained endpoint, but for the spare flops' tied clock pins, which must
number twice the spare groups of the layout less the used spare flops."""
import argparse
import re
import sys

from used_list import read_used

WARNING = re.compile(r"^Warning: There (?:are|is) (\d+) (.+?)\.$")
JUDGED = {"unclocked register/latch pin": "unclocked", "unconstrained endpoint": "unconstrained"}


def read_spares(def_path, prefix):
    """Spare groups and the master of each spare cell."""
    groups = set()
    masters = {}
    pattern = re.compile(r"^\s*-\s+(%s(\d+)_\S*)\s+(\S+)" % re.escape(prefix))
    in_components = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                return groups, masters
            elif in_components:
                match = pattern.match(line)
                if match:
                    groups.add(match.group(2))
                    masters[match.group(1)] = match.group(3)
    raise SystemExit("endpoint_judge: %s has no COMPONENTS section" % def_path)


def read_report(log_path):
    lines = open(log_path).read().split("\n")
    try:
        start = lines.index("ENDPOINTS BEGIN")
        end = lines.index("ENDPOINTS END")
    except ValueError:
        raise SystemExit("endpoint_judge: %s holds no complete check_setup report" % log_path)
    categories = []
    for line in lines[start + 1:end]:
        match = WARNING.match(line)
        if match:
            categories.append([match.group(2), int(match.group(1)), []])
        elif line.startswith("  ") and categories and line.strip():
            categories[-1][2].append(line.strip())
        else:
            raise SystemExit("endpoint_judge: unparsed line in %s: %s" % (log_path, line))
    return categories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="log of scripts/checks/endpoints.tcl")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--used", help="used-spare list; a listed spare flop must be clocked")
    args = parser.parse_args()

    try:
        used = read_used(args.used) if args.used else []
    except ValueError as error:
        raise SystemExit("endpoint_judge: %s" % error)
    groups, masters = read_spares(args.def_path, args.prefix)
    spare_clock = re.compile(r"^%s\d+_flop_[a-z]+/CLK$" % re.escape(args.prefix))
    errors = []
    used_flops = set()
    for name in used:
        if name not in masters:
            errors.append("%s is in the used-spare list but is no spare in %s" % (name, args.def_path))
        elif masters[name].startswith("SDF"):
            used_flops.add(name)
    spare_pins = 0
    for category, count, pins in read_report(args.log):
        if len(pins) != count:
            errors.append("%s: %d listed for a count of %d" % (category, len(pins), count))
        # The report puts the noun in the singular for a count of one.
        kind = JUDGED.get(category[:-1] if count != 1 else category)
        if kind is None:
            print("note: %s mode, not judged here: %d %s" % (args.mode, count, category))
            continue
        for pin in pins:
            if kind == "unclocked" and pin.rsplit("/", 1)[0] in used_flops:
                errors.append("used spare flop %s is unclocked" % pin)
            elif kind == "unclocked" and spare_clock.match(pin):
                spare_pins += 1
            else:
                errors.append("%s: %s" % (category, pin))
    print("%s mode: %d spare groups, %d used spare flops, %d tied spare flop clock pins left out" % (
        args.mode, len(groups), len(used_flops), spare_pins))
    if spare_pins != 2 * len(groups) - len(used_flops):
        errors.append("%d tied spare flop clock pins, not twice the %d spare groups%s" % (
            spare_pins, len(groups), " less %d used" % len(used_flops) if used_flops else ""))
    for error in errors[:20]:
        print("ENDPOINT CHECK ERROR %s mode: %s" % (args.mode, error))
    if errors:
        print("ENDPOINT CHECK FAIL: %s mode, %d problems" % (args.mode, len(errors)))
        return 1
    print("ENDPOINT CHECK PASS: %s mode" % args.mode)
    return 0


if __name__ == "__main__":
    sys.exit(main())
