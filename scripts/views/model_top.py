#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{|\{|\}|(\w+)\s*:\s*"?([^";]*)"?\s*;')


def read_cell(text, cell_name):
    """Ports of one cell as (name, direction, msb, lsb), in file order."""
    types = {}
    ports = []
    stack = []
    for match in TOKEN.finditer(text):
        group, name, key, value = match.groups()
        if group is not None or match.group(0) == "{":
            stack.append({"group": group or "", "name": name or "", "attributes": {}})
        elif match.group(0) == "}":
            if not stack:
                raise ValueError("unbalanced braces")
            done = stack.pop()
            path = [entry["group"] for entry in stack]
            if done["group"] == "type" and path == ["library"]:
                types[done["name"]] = done["attributes"]
            elif (done["group"] in ("pin", "bus") and path == ["library", "cell"]
                  and stack[1]["name"] == cell_name):
                ports.append(dict(done["attributes"], name=done["name"], kind=done["group"]))
        elif stack:
            stack[-1]["attributes"].setdefault(key, value.strip())

    found = []
    for port in ports:
        direction = port.get("direction")
        if direction not in ("input", "output", "inout"):
            raise ValueError("port %s has no direction" % port["name"])
        if port["kind"] == "bus":
            bus_type = types.get(port.get("bus_type"))
            if bus_type is None:
                raise ValueError("bus %s has no type" % port["name"])
            found.append((port["name"], direction, int(bus_type["bit_from"]), int(bus_type["bit_to"])))
        else:
            found.append((port["name"], direction, None, None))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("verilog")
    parser.add_argument("--cell", default="rxcorr")
    parser.add_argument("--top", default="rxcorr_model_top")
    args = parser.parse_args()

    with open(args.liberty) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    try:
        ports = read_cell(text, args.cell)
    except ValueError as error:
        print("MODEL TOP FAIL: %s" % error)
        return 1
    if not ports:
        print("MODEL TOP FAIL: %s has no cell %s" % (args.liberty, args.cell))
        return 1

    lines = ["module %s (" % args.top]
    lines.append(",\n".join("  %s" % name for name, _, _, _ in ports))
    lines.append(");")
    for name, direction, msb, lsb in ports:
        width = "" if msb is None else " [%d:%d]" % (msb, lsb)
        lines.append("  %s%s %s;" % (direction, width, name))
    lines.append("")
    lines.append("  %s u_%s (" % (args.cell, args.cell))
    lines.append(",\n".join("    .%s(%s)" % (name, name) for name, _, _, _ in ports))
    lines.append("  );")
    lines.append("endmodule")
    with open(args.verilog, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d ports of %s" % (args.verilog, len(ports), args.cell))
    return 0


if __name__ == "__main__":
    sys.exit(main())
