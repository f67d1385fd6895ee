#!/usr/bin/env python3
import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.]+) %")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run that ran the drop analysis")
    parser.add_argument("--limit", action="append", default=[], metavar="NET=PCT",
                        help="the slice's share of the drop on one rail")
    args = parser.parse_args()

    limits = {}
    for entry in args.limit:
        net, _, value = entry.partition("=")
        limits[net] = float(value)

    try:
        with open(args.report) as handle:
            report = json.load(handle)
        items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    except (OSError, ValueError, KeyError) as error:
        print("DROP SPLIT FAIL: %s has no drop analysis: %s" % (args.report, error))
        return 1

    status = 0
    for net, limit in sorted(limits.items()):
        item = items.get("drop/" + net)
        match = ITEM.match(item["text"]) if item else None
        if match is None:
            print("DROP SPLIT FAIL: no drop figure for %s in %s" % (net, args.report))
            status = 1
            continue
        drop = float(match.group(1))
        verdict = "pass" if drop <= limit else "FAIL"
        print("%s %s: %.3f%% against the slice's %.2f%% (%s)" % (verdict, net, drop, limit, item["text"]))
        if drop > limit:
            status = 1
    print("DROP SPLIT PASS" if status == 0 else "DROP SPLIT FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
