#!/usr/bin/env python3
import argparse
import os
import sys

from compare import CORNERS, UNJUDGED, read_port_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the flat port tables")
    parser.add_argument("--model-dir", help="folder of the model's port tables, if not --dir")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=5.0, help="model against flat, ps")
    args = parser.parse_args()
    model_dir = args.model_dir or args.dir

    errors = []
    beyond = 0
    for corner in args.corners:
        try:
            flat = read_port_table(os.path.join(args.dir, "func_%s_handoff_nocredit_ports.tsv" % corner))
            model = read_port_table(os.path.join(model_dir, "func_%s_model_ports.tsv" % corner))
        except (OSError, ValueError) as error:
            errors.append(str(error))
            continue
        for key, (group, flat_slack) in sorted(flat.items()):
            if group in UNJUDGED:
                continue
            if key not in model:
                errors.append("%s port %s %s: no row in the model's port table" % (corner, key[0], key[1]))
                continue
            difference = model[key][1] - flat_slack
            if abs(difference) <= args.tolerance:
                continue
            beyond += 1
            side = "pessimistic" if difference < 0 else "optimistic"
            print("%s (%s) %s %s: model %.2f ps, flat %.2f ps, %+.2f ps, %s" % (
                corner, CORNERS.get(corner, corner), key[0], key[1], model[key][1], flat_slack, difference, side))
            if difference > 0:
                errors.append("%s port %s %s: the model reads %.2f ps against %.2f ps flat, %+.2f ps on the unsafe side" % (
                    corner, key[0], key[1], model[key][1], flat_slack, difference))

    for error in errors:
        print("VIEW SIDE CHECK FAIL: " + error)
    if errors:
        return 1
    print("VIEW SIDE CHECK PASS: %s; %d port arcs beyond %g ps of flat timing, every one of them pessimistic" % (
        ", ".join(args.corners), beyond, args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
