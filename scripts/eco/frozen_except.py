#!/usr/bin/env python3
"""Writes the removed release cells, from the ECO placement report, into the
frozen table of the ECO's sign-off configuration, between its markers."""
import argparse
import re
import sys

BEGIN = "# REMOVED GATES BEGIN"
END = "# REMOVED GATES END"


def removed_cells(report):
    cells = []
    inside = False
    with open(report) as handle:
        for line in handle:
            if line.startswith("removed cells"):
                inside = True
                continue
            if inside and not line.startswith("  "):
                break
            if inside:
                name, _master = line.split()
                cells.append(name)
    if not inside:
        raise SystemExit("frozen_except: %s has no removed cells section" % report)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="the ECO placement stage's report")
    parser.add_argument("config", help="sign-off configuration to update")
    parser.add_argument("--check", action="store_true", help="fail if the configuration is not up to date")
    args = parser.parse_args()

    names = sorted(removed_cells(args.report))
    lines = [BEGIN, "  # Written by scripts/eco/frozen_except.py from the ECO placement report."]
    for start in range(0, len(names), 6):
        lines.append("  " + ", ".join('"%s"' % name.replace("\\", "\\\\") for name in names[start:start + 6]) + ",")
    lines.append("  " + END)
    block = "\n".join(lines)

    with open(args.config) as handle:
        text = handle.read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        raise SystemExit("frozen_except: %s needs one block between the markers" % args.config)
    updated = pattern.sub(lambda _match: block, text)
    if args.check:
        if updated != text:
            print("frozen_except: %s does not list the %d removed cells of %s" % (args.config, len(names), args.report))
            return 1
        print("frozen_except: %d removed cells listed" % len(names))
        return 0
    with open(args.config, "w") as handle:
        handle.write(updated)
    print("frozen_except: %d removed cells written" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
