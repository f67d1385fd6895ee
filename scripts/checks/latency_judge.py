#!/usr/bin/env python3
import argparse
import re
import sys


def read_run(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    figures = re.findall(r"^FIGURE excess_latency_f (-?\d+)\s*$", text, re.M)
    lines = re.findall(r"line (\d+) latency (-?\d+) clk_f cycles", text)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) is not None
    failed = re.search(r"^BENCH FAIL\s*$", text, re.M) is not None
    return figures, lines, passed and not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--limit", type=int, default=400)
    args = parser.parse_args()

    errors = []
    values = {}
    if len(args.logs) < 2:
        errors.append("two runs are needed, %d given" % len(args.logs))
    for path in args.logs:
        try:
            figures, lines, passed = read_run(path)
        except OSError as error:
            errors.append(str(error))
            continue
        if not passed:
            errors.append("%s: the bench did not pass" % path)
        if len(figures) != 1:
            errors.append("%s: %d excess_latency_f figures" % (path, len(figures)))
            continue
        values[path] = int(figures[0])
        seen = " ".join("%s:%s" % line for line in lines)
        print("%s: excess latency %s clk_f cycles (line:latency %s)" % (path, figures[0], seen))
        for line, latency in lines:
            if int(latency) != values[path]:
                errors.append("%s: line %s latency %s differs from the figure" % (path, line, latency))

    if len(set(values.values())) > 1:
        errors.append("the runs differ: %s" % ", ".join("%d" % value for value in values.values()))
    for path, value in values.items():
        if value > args.limit:
            errors.append("%s: %d cycles, over %d" % (path, value, args.limit))

    for error in errors:
        print("LATENCY CHECK FAIL: " + error)
    if errors:
        return 1
    print("LATENCY CHECK PASS: %d clk_f cycles in every run, at most %d" % (
        next(iter(values.values())), args.limit))
    return 0


if __name__ == "__main__":
    sys.exit(main())
