#!/usr/bin/env python3
import re
import sys


def drop_ports(text, top, names):
    header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top}")
    ports = [p.strip() for p in header.group(1).split(",")]
    missing = [n for n in names if n not in ports]
    if missing:
        sys.exit(f"drop_port: {top} has no port {', '.join(missing)}")
    kept = ", ".join(p for p in ports if p not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(name), re.M)
        text, count = declaration.subn(r"\1wire\2%s;" % name, text, count=1)
        if count != 1:
            sys.exit(f"drop_port: no output declaration of {name}")
    return text


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_port.py NETLIST OUT TOP PORT...")
    source, target, top, names = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, names))


if __name__ == "__main__":
    main()
