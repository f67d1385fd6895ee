#!/usr/bin/env python3
"""Nets whose wires differ between the release DEF and the fix's DEF, against the fix's own list."""
import argparse
import re
import sys


def read_nets(path):
    """Wires of each net, and the special nets' text, from a DEF."""
    nets = {}
    special = []
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("SPECIALNETS "):
                section = "special"
                continue
            if line.startswith("END NETS") or line.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "special":
                special.append(line.strip())
            elif section == "nets":
                words = line.split()
                if words and words[0] == "-":
                    name = words[1].replace("\\", "")
                    nets[name] = []
                elif name is None:
                    raise SystemExit("rerouted: unreadable NETS line in %s: %s" % (path, line.strip()))
                else:
                    nets[name].append(" ".join(words))
    if not nets:
        raise SystemExit("rerouted: no NETS section in %s" % path)
    wires = {}
    for name, lines in nets.items():
        text = " ".join(lines)
        start = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
        wires[name] = text[start.start():] if start else ""
    return wires, special


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="the release's final DEF")
    parser.add_argument("fix", help="the fix's final DEF")
    parser.add_argument("--list", required=True, help="the nets that the fix routes, one a line")
    args = parser.parse_args()

    with open(args.list) as handle:
        listed = {line.strip() for line in handle if line.strip()}
    if not listed:
        raise SystemExit("rerouted: %s names no net" % args.list)
    release, release_special = read_nets(args.release)
    fix, fix_special = read_nets(args.fix)

    errors = []
    removed = sorted(set(release) - set(fix))
    if removed:
        errors.append("%d release nets are gone, such as %s" % (len(removed), removed[0]))
    changed = {name for name in fix if release.get(name) != fix[name]}
    outside = sorted(changed - listed)
    unrouted = sorted(listed - changed)
    if outside:
        errors.append("%d nets outside the fix's list have other wires, such as %s" % (len(outside), ", ".join(outside[:5])))
    if unrouted:
        errors.append("%d listed nets kept their wires: %s" % (len(unrouted), ", ".join(unrouted[:5])))
    if release_special != fix_special:
        errors.append("the special nets differ")
    new = sorted(set(fix) - set(release))
    print("nets with other wires %d (%d release nets, %d new); listed %d; special nets %s" % (
        len(changed), len(changed) - len(new), len(new), len(listed),
        "unchanged" if release_special == fix_special else "changed"))
    for error in errors:
        print("FAIL " + error)
    if errors:
        sys.exit(1)
    print("REROUTED PASS")


if __name__ == "__main__":
    main()
