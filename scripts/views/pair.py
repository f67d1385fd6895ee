#!/usr/bin/env python3
import argparse
import sys

from compare import read_port_table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="flat port table")
    parser.add_argument("model", help="the model's port table")
    args = parser.parse_args()

    flat = read_port_table(args.flat)
    model = read_port_table(args.model)
    print("port\tcheck\tflat_ps\tmodel_ps\tmodel_less_flat_ps")
    for key, (group, slack) in sorted(flat.items()):
        if key not in model:
            print("%s: no row for %s %s" % (args.model, key[0], key[1]), file=sys.stderr)
            return 1
        print("%s\t%s\t%.2f\t%.2f\t%+.2f" % (key[0], key[1], slack, model[key][1], model[key][1] - slack))
    return 0


if __name__ == "__main__":
    sys.exit(main())
