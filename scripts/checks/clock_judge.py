#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

INSERTION_PS = {"clk_f": 350.0, "clk_h": 420.0, "clk_q": 420.0}
SKEW_PS = 80.0
CROSSING_SKEW_PS = 80.0
RATIO_PAIRS = [("clk_f", "clk_h"), ("clk_f", "clk_q"), ("clk_h", "clk_q")]
MODES = ["func", "shift"]
CORNERS = ["ss", "ff"]


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def clock_slew_limit(sdc_files):
    """Smallest max transition that an SDC sets on clock paths, or None."""
    limit = None
    for path in sdc_files:
        with open(path) as handle:
            for line in handle:
                line = line.split("#", 1)[0]
                if "set_max_transition" in line and "-clock_path" in line:
                    value = float(re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line).group(1))
                    limit = value if limit is None else min(limit, value)
    return limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report_dir")
    parser.add_argument("--sdc", nargs="*", default=[])
    parser.add_argument("--out", help="folder for the crossing listings; default: the report folder")
    args = parser.parse_args()
    out_dir = args.out or args.report_dir
    os.makedirs(out_dir, exist_ok=True)

    errors = []
    slew_limit = clock_slew_limit(args.sdc)

    try:
        functional = read_table(os.path.join(args.report_dir, "sinks_func_ss.tsv"))
        pairs = read_table(os.path.join(args.report_dir, "pairs.tsv"))
    except OSError as error:
        print("CLOCK CHECK FAIL: %s" % error)
        return 1

    # Each sink keeps its functional clock as its tree in the shift mode.
    tree = {row["pin"]: row["clock"] for row in functional}

    print("%-6s %-3s %-9s %6s %10s %10s %8s %9s  %s" % (
        "mode", "", "clock", "sinks", "min_ps", "max_ps", "skew_ps", "slew_ps", "verdict"))
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.report_dir, "sinks_%s_%s.tsv" % (mode, corner))
            try:
                rows = read_table(path)
            except OSError as error:
                errors.append("%s %s: %s" % (mode, corner, error))
                continue
            arrival = {}
            groups = {}
            slews = {}
            for row in rows:
                name = tree.get(row["pin"], row["clock"]) if mode != "func" else row["clock"]
                value = float(row["arrival_ps"])
                arrival[row["pin"]] = value
                groups.setdefault(name, []).append(value)
                slews.setdefault(name, []).append(float(row["slew_ps"]))
            if not groups:
                errors.append("%s %s: no clock sinks" % (mode, corner))
            for name in sorted(groups):
                values = groups[name]
                insertion = max(values)
                skew = insertion - min(values)
                faults = []
                if name in INSERTION_PS and insertion > INSERTION_PS[name]:
                    faults.append("insertion over %.0f" % INSERTION_PS[name])
                if skew > SKEW_PS:
                    faults.append("skew over %.0f" % SKEW_PS)
                if slew_limit is not None and max(slews[name]) > slew_limit:
                    faults.append("slew over %.0f" % slew_limit)
                for fault in faults:
                    errors.append("%s %s %s: %s" % (mode, corner, name, fault))
                print("%-6s %-3s %-9s %6d %10.1f %10.1f %8.1f %9.1f  %s" % (
                    mode, corner, name, len(values), min(values), insertion, skew, max(slews[name]),
                    ", ".join(faults) or "ok"))

            # CROSSINGS
            listing = open(os.path.join(out_dir, "crossings_%s_%s.tsv" % (mode, corner)), "w")
            listing.write("launch_pin\tcapture_pin\tlaunch_ps\tcapture_ps\tdifference_ps\n")
            for first, second in RATIO_PAIRS:
                found = [row for row in pairs if {row["launch_clock"], row["capture_clock"]} == {first, second}]
                if not found:
                    errors.append("%s %s %s/%s: no crossing register pairs" % (mode, corner, first, second))
                    continue
                worst = None
                for row in found:
                    if row["launch_pin"] not in arrival or row["capture_pin"] not in arrival:
                        errors.append("%s %s: no arrival for %s or %s" % (
                            mode, corner, row["launch_pin"], row["capture_pin"]))
                        break
                    difference = arrival[row["launch_pin"]] - arrival[row["capture_pin"]]
                    listing.write("%s\t%s\t%.1f\t%.1f\t%.1f\n" % (
                        row["launch_pin"], row["capture_pin"], arrival[row["launch_pin"]],
                        arrival[row["capture_pin"]], difference))
                    if worst is None or abs(difference) > abs(worst[0]):
                        worst = (difference, row)
                if worst is None:
                    continue
                difference, row = worst
                verdict = "ok"
                if abs(difference) > CROSSING_SKEW_PS:
                    verdict = "over %.0f" % CROSSING_SKEW_PS
                    errors.append("%s %s %s/%s: crossing skew %.1f ps from %s to %s" % (
                        mode, corner, first, second, difference, row["launch_pin"], row["capture_pin"]))
                print("%-6s %-3s %-9s %6d pairs, worst launch minus capture %7.1f ps  %s" % (
                    mode, corner, "%s/%s" % (first[4:], second[4:]), len(found), difference, verdict))
            listing.close()

    if slew_limit is None:
        print("no max transition on clock paths in the SDC: clock-pin slew reported, not judged")
    for error in errors:
        print("CLOCK CHECK FAIL: " + error)
    if errors:
        return 1
    print("CLOCK CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
