#!/usr/bin/env python3
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = [("SLVT", "_SL"), ("LVT", "_L"), ("RVT", "_R")]


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^COMPONENTS\s+\d+\s*;", text, re.M)
    end = text.find("END COMPONENTS")
    if start is None or end < 0:
        raise ValueError("%s has no COMPONENTS section" % path)
    for statement in text[start.end():end].split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            yield words[1], words[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-slvt-pct", type=float, default=35.0)
    args = parser.parse_args()

    try:
        components = list(read_components(args.def_file))
    except (OSError, ValueError) as error:
        print("CELL SHARE FAIL: %s" % error)
        return 1

    counts = {name: 0 for name, _ in FLAVOURS}
    other = 0
    for _name, master in components:
        if PHYSICAL.match(master) or "_ASAP7_" not in master:
            other += 1
            continue
        for name, suffix in FLAVOURS:
            if master.endswith("_ASAP7_75t" + suffix):
                counts[name] += 1
                break
    total = sum(counts.values())
    if total == 0:
        print("CELL SHARE FAIL: no standard cells in %s" % args.def_file)
        return 1

    print("flavour  cells   share")
    for name, _ in FLAVOURS:
        print("%-7s %6d  %5.1f%%" % (name, counts[name], 100.0 * counts[name] / total))
    print("total   %6d  (taps, fill, decaps and macros aside: %d)" % (total, other))

    share = 100.0 * counts["SLVT"] / total
    if share > args.max_slvt_pct:
        print("CELL SHARE FAIL: SLVT is %.1f%% of the cells, over %.0f%%" % (share, args.max_slvt_pct))
        return 1
    print("CELL SHARE PASS: SLVT %.1f%% of the cells, at most %.0f%%" % (share, args.max_slvt_pct))
    return 0


if __name__ == "__main__":
    sys.exit(main())
