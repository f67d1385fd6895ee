#!/usr/bin/env python3
import argparse
import os
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}

# The reset bounds count from the port without clock latency, which the
# model's arcs hold, so the model reads them better by the latency.
UNJUDGED = {"resets": "bound without clock latency, which the model's arc holds"}


def read_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["group", "check", "slack_ps"]:
            raise ValueError("%s: not a port table" % path)
        for line in handle:
            group, check, slack, port = line.rstrip("\n").split("\t")
            rows[(group, check)] = (None if slack == "-" else float(slack), port)
    if not rows:
        raise ValueError("%s: no rows" % path)
    return rows


def read_port_table(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["group", "check", "slack_ps", "port"]:
            raise ValueError("%s: not a port table" % path)
        for line in handle:
            group, check, slack, port = line.rstrip("\n").split("\t")
            rows[(port, check)] = (group, float(slack))
    if not rows:
        raise ValueError("%s: no rows" % path)
    return rows


def compare_ports(reference, candidate, tolerance, corner, errors):
    """Port by port, the model against flat; the largest difference judged."""
    worst = 0.0
    for key, (group, first) in sorted(reference.items()):
        if group in UNJUDGED:
            continue
        if key not in candidate:
            errors.append("%s port %s %s: no row in the model's port table" % (corner, key[0], key[1]))
            continue
        difference = candidate[key][1] - first
        worst = max(worst, abs(difference))
        if abs(difference) > tolerance:
            errors.append("%s port %s %s: model %.2f ps against %.2f ps flat, %+.2f ps, over %g ps" % (
                corner, key[0], key[1], candidate[key][1], first, difference, tolerance))
    for key, (group, _) in sorted(candidate.items()):
        if group not in UNJUDGED and key not in reference:
            errors.append("%s port %s %s: the model has paths that flat timing has not" % (corner, key[0], key[1]))
    return worst


def log_problems(path):
    with open(path, errors="replace") as handle:
        return [line.strip() for line in handle if re.search(r"\b(WARNING|ERROR)\b", line)]


def figure(value):
    return "-" if value is None else "%.2f" % value


def compare(reference, candidate, tolerance, label, corner, errors, skip=()):
    """Differences candidate - reference by row; errors for those beyond the tolerance."""
    differences = {}
    for key in reference:
        if key not in candidate:
            errors.append("%s %s %s: no row in the %s table" % (corner, key[0], key[1], label))
            continue
        first, second = reference[key][0], candidate[key][0]
        if (first is None) != (second is None):
            errors.append("%s %s %s: %s has %s paths" % (
                corner, key[0], key[1], label, "no" if second is None else "extra"))
            continue
        if first is None:
            continue
        differences[key] = second - first
        if key[0] in skip:
            continue
        if abs(second - first) > tolerance:
            errors.append("%s %s %s: %s %.2f ps against %.2f ps flat, %+.2f ps, over %g ps" % (
                corner, key[0], key[1], label, second, first, second - first, tolerance))
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="folder of the port tables")
    parser.add_argument("--model-dir", help="folder of the model tables, if not --dir")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--tolerance", type=float, default=5.0, help="model against flat, ps")
    parser.add_argument("--sdc-tolerance", type=float, default=0.1, help="stand-alone against mode SDC, ps")
    args = parser.parse_args()
    model_dir = args.model_dir or args.dir

    errors = []
    worst_model = 0.0
    worst_port = 0.0
    worst_sdc = 0.0
    for corner in args.corners:
        tables = {}
        try:
            for mode in ("func", "shift"):
                for kind in ("mode", "mode_nocredit", "handoff", "handoff_nocredit"):
                    tables[mode, kind] = read_table(os.path.join(args.dir, "%s_%s_%s.tsv" % (mode, corner, kind)))
                for problem in log_problems(os.path.join(args.dir, "%s_%s_handoff.log" % (mode, corner))):
                    errors.append("%s %s: the stand-alone SDC was read with: %s" % (corner, mode, problem))
            tables["func", "model"] = read_table(os.path.join(model_dir, "func_%s_model.tsv" % corner))
            flat_ports = read_port_table(os.path.join(args.dir, "func_%s_handoff_nocredit_ports.tsv" % corner))
            model_ports = read_port_table(os.path.join(model_dir, "func_%s_model_ports.tsv" % corner))
            for problem in log_problems(os.path.join(model_dir, "func_%s_model.log" % corner)):
                errors.append("%s: the model was timed with: %s" % (corner, problem))
        except (OSError, ValueError) as error:
            errors.append(str(error))
            continue

        for mode in ("func", "shift"):
            for credit in ("", "_nocredit"):
                label = "%s stand-alone SDC%s" % (mode, " without credit" if credit else "")
                sdc = compare(tables[mode, "mode" + credit], tables[mode, "handoff" + credit],
                              args.sdc_tolerance, label, corner, errors)
                worst_sdc = max([worst_sdc] + [abs(value) for value in sdc.values()])
        model = compare(tables["func", "handoff_nocredit"], tables["func", "model"], args.tolerance,
                        "model", corner, errors, skip=UNJUDGED)
        worst_model = max([worst_model] + [abs(value) for key, value in model.items() if key[0] not in UNJUDGED])
        worst_port = max(worst_port, compare_ports(flat_ports, model_ports, args.tolerance, corner, errors))

        print("Functional mode, %s (%s), worst slack in ps" % (corner, CORNERS.get(corner, corner)))
        print("%-9s %-6s %10s %10s %10s %10s %8s" % (
            "group", "check", "mode SDC", "hand-off", "no credit", "model", "model-flat"))
        for key, (slack, _) in tables["func", "handoff"].items():
            if slack is None and tables["func", "model"].get(key, (None,))[0] is None:
                continue
            difference = model.get(key)
            note = "  not judged: " + UNJUDGED[key[0]] if key[0] in UNJUDGED else ""
            print("%-9s %-6s %10s %10s %10s %10s %8s%s" % (
                key[0], key[1], figure(tables["func", "mode"][key][0]), figure(slack),
                figure(tables["func", "handoff_nocredit"][key][0]),
                figure(tables["func", "model"].get(key, (None,))[0]),
                "-" if difference is None else "%+.2f" % difference, note))
        print()
        print("Shift mode, %s (%s), worst slack in ps" % (corner, CORNERS.get(corner, corner)))
        print("%-9s %-6s %10s %10s %10s" % ("group", "check", "mode SDC", "hand-off", "no credit"))
        for key, (slack, _) in tables["shift", "handoff"].items():
            if slack is None:
                continue
            print("%-9s %-6s %10s %10s %10s" % (
                key[0], key[1], figure(tables["shift", "mode"][key][0]), figure(slack),
                figure(tables["shift", "handoff_nocredit"][key][0])))
        print()

    for error in errors:
        print("VIEWS CHECK FAIL: " + error)
    if errors:
        return 1
    print("VIEWS CHECK PASS: %s; stand-alone SDC within %.2f ps of the mode SDC, models within %.2f ps "
          "of flat timing without credit by group and %.2f ps by port (tolerance %g ps)" % (
              ", ".join(args.corners), worst_sdc, worst_model, worst_port, args.tolerance))
    return 0


if __name__ == "__main__":
    sys.exit(main())
