#!/usr/bin/env python3
import argparse
import re
import sys


def group_end(text, start):
    """Index just past the brace that closes the group opening at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced braces")


def scale_values(block, factor):
    def scale(match):
        numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?",
                         lambda number: "%.4g" % (float(number.group(0)) * factor), match.group(1))
        return "values(%s)" % numbers
    return re.sub(r"values\(([^)]*)\)", scale, block)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("pin")
    parser.add_argument("timing_type")
    parser.add_argument("factor", type=float)
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = handle.read()
    pin = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(args.pin), text)
    if pin is None:
        print("no pin %s in %s" % (args.pin, args.liberty))
        return 1
    pin_end = group_end(text, pin.start())

    scaled = 0
    position = pin.start()
    while True:
        timing = re.compile(r"\btiming\s*\(\s*\)\s*\{").search(text, position, pin_end)
        if timing is None:
            break
        end = group_end(text, timing.start())
        block = text[timing.start():end]
        if re.search(r"timing_type\s*:\s*%s\s*;" % re.escape(args.timing_type), block):
            new = scale_values(block, args.factor)
            text = text[:timing.start()] + new + text[end:]
            pin_end += len(new) - len(block)
            end = timing.start() + len(new)
            scaled += 1
        position = end
    if scaled != 1:
        print("%d %s arcs on %s, expected one" % (scaled, args.timing_type, args.pin))
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    print("%s: the %s arc of %s scaled by %g" % (args.out, args.timing_type, args.pin, args.factor))
    return 0


if __name__ == "__main__":
    sys.exit(main())
