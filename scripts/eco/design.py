#!/usr/bin/env python3
"""Writes the design file of the patched copy: its sources point into the copy."""
import argparse
import json
import os


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="design file of the patched copy")
    parser.add_argument("copy", help="folder of the patched copy, from the project's root")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    def moved(path):
        full = os.path.join(args.copy, path)
        if not os.path.isfile(full):
            raise SystemExit("design.py: %s is not in the copy" % full)
        return full

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    print(json.dumps(design, indent=2))


if __name__ == "__main__":
    main()
