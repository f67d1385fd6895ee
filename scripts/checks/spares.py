#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import time
import traceback

import numpy as np

from used_list import read_used

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
PHYSICAL_NAMES = ("FILLER", "DECAP", "TAPCELL")
TIE_CLASSES = ("CORE TIEHIGH", "CORE TIELOW")
PLACED = ("PLACED", "FIXED", "COVER")
SWAPPED = ("E", "W", "FE", "FW")
SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS",
                    "SCANCHAINS", "GROUPS", "STYLES", "PROPERTYDEFINITIONS", "PINPROPERTIES",
                    "COMPONENTMASKSHIFT")
# Component keywords that carry nothing the check needs.
COMPONENT_EXTRAS = ("SOURCE", "HALO", "ROUTEHALO", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "PROPERTY",
                    "GENERATE")


class ReadError(Exception):
    pass


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}

    def signature(self):
        return (self.kind, self.width, self.height, sorted(self.pins.items()))

    def signal_pins(self, direction):
        return [pin for pin, (pin_direction, use) in sorted(self.pins.items())
                if pin_direction == direction and use not in ("POWER", "GROUND")]


# LEF
def read_lef(path, macros):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise ReadError("cannot read %s: %s" % (path, error.strerror))

    macro = None
    pin = None
    block = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        where = "%s:%d" % (path, number)

        if block is not None:
            if words[0] == "END" and words[1:] == block:
                block = None
            continue
        if macro is None:
            if words[0] == "PROPERTYDEFINITIONS":
                block = ["PROPERTYDEFINITIONS"]
            elif words[0] == "MACRO":
                if len(words) != 2:
                    raise ReadError("%s: MACRO line not understood" % where)
                macro = Macro(words[1])
            continue

        if pin is not None:
            if words[0] == "END" and words[1:] == [pin]:
                if macro.pins[pin][0] is None:
                    raise ReadError("%s: pin %s of %s has no DIRECTION" % (where, pin, macro.name))
                pin = None
            elif words[0] == "DIRECTION":
                macro.pins[pin] = (words[1], macro.pins[pin][1])
            elif words[0] == "USE":
                macro.pins[pin] = (macro.pins[pin][0], words[1])
            continue

        if words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            macro.pins[pin] = (None, "SIGNAL")
        elif words[0] == "OBS":
            block = []
        elif words[0] == "CLASS":
            macro.kind = " ".join(word for word in words[1:] if word != ";")
        elif words[0] == "SIZE":
            if len(words) < 4 or words[2] != "BY":
                raise ReadError("%s: SIZE line not understood" % where)
            macro.width = float(words[1])
            macro.height = float(words[3])
        elif words[0] == "END" and words[1:] == [macro.name]:
            if macro.kind is None or macro.width is None:
                raise ReadError("%s: macro %s has no CLASS or SIZE" % (where, macro.name))
            known = macros.get(macro.name)
            if known is not None and known.signature() != macro.signature():
                raise ReadError("%s: macro %s is defined twice, and differently" % (where, macro.name))
            macros[macro.name] = macro
            macro = None

    if macro is not None or pin is not None:
        raise ReadError("%s ends inside macro %s" % (path, macro.name))


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.components = {}   # name: (master, status, x, y, orient)
        self.ports = {}        # name: direction
        self.nets = {}         # name: [(instance or PIN, pin)]
        self.pin_net = {}      # (instance, pin): net


def parse_component(words, where):
    if len(words) < 3 or words[0] != "-":
        raise ReadError("%s: component not understood" % where)
    status, x, y, orient = None, None, None, None
    index = 3
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            raise ReadError("%s: component %s not understood at '%s'" % (where, words[1], words[index]))
        key = words[index + 1]
        if key in PLACED:
            place = words[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise ReadError("%s: placement of %s not understood" % (where, words[1]))
            status, x, y, orient = key, int(place[1]), int(place[2]), place[4]
            index += 7
        elif key == "UNPLACED":
            status = key
            index += 2
        elif key in COMPONENT_EXTRAS:
            index += 2
            while index < len(words) and words[index] != "+":
                index += 1
        else:
            raise ReadError("%s: component keyword %s not understood" % (where, key))
    return words[1], (words[2], status, x, y, orient)


def parse_port(words, where):
    if len(words) < 2 or words[0] != "-":
        raise ReadError("%s: pin not understood" % where)
    direction = None
    for index in range(2, len(words) - 1):
        if words[index] == "DIRECTION" and words[index - 1] == "+":
            direction = words[index + 1]
    return words[1], direction


def read_def(path):
    layout = Layout()
    declared = {}
    counted = {"COMPONENTS": 0, "PINS": 0, "NETS": 0}
    section = None
    skipping = None
    statement = []
    statement_line = 0
    net = None
    routing = False
    ended = False

    def close_net():
        layout.nets[net[0]] = net[1]
        for connection in net[1]:
            if connection in layout.pin_net:
                raise ReadError("%s: pin %s %s is on nets %s and %s"
                                % (path, connection[0], connection[1], layout.pin_net[connection], net[0]))
            layout.pin_net[connection] = net[0]

    try:
        handle = open(path)
    except OSError as error:
        raise ReadError("cannot read %s: %s" % (path, error.strerror))
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = "%s:%d" % (path, number)

            # Top level
            if section is None and skipping is None:
                head = words[0]
                if head == "UNITS":
                    if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) < 4:
                        raise ReadError("%s: UNITS line not understood" % where)
                    layout.units = int(words[3])
                elif head in counted:
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        raise ReadError("%s: %s header not understood" % (where, head))
                    if head in declared:
                        raise ReadError("%s: a second %s section" % (where, head))
                    section = head
                    declared[head] = int(words[1])
                elif head in SKIPPED_SECTIONS:
                    skipping = head
                elif words == ["END", "DESIGN"]:
                    ended = True
                elif head in ("-", "+", "(") or head == "END":
                    raise ReadError("%s: '%s' outside any section known to the check" % (where, line.strip()[:60]))
                continue

            if skipping is not None:
                if words[0] == "END" and words[1:2] == [skipping]:
                    skipping = None
                continue

            if words[0] == "END" and net is None and not statement:
                if words[1:] != [section]:
                    raise ReadError("%s: %s section ends with '%s'" % (where, section, line.strip()))
                if counted[section] != declared[section]:
                    raise ReadError("%s: %s declares %d entries and holds %d"
                                    % (where, section, declared[section], counted[section]))
                section = None
                continue

            # Nets, read up to the first keyword
            if section == "NETS":
                if routing:
                    if words[-1] == ";":
                        close_net()
                        net = None
                        routing = False
                    continue
                index = 0
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise ReadError("%s: net not understood" % where)
                    net = (words[1], [])
                    counted["NETS"] += 1
                    index = 2
                while index < len(words):
                    word = words[index]
                    if word == "(":
                        if index + 3 < len(words) and words[index + 3] == ")":
                            connection = (words[index + 1], words[index + 2])
                            index += 4
                        elif index + 5 < len(words) and words[index + 3:index + 6] == ["+", "SYNTHESIZED", ")"]:
                            connection = (words[index + 1], words[index + 2])
                            index += 6
                        else:
                            raise ReadError("%s: connection of net %s not understood" % (where, net[0]))
                        if connection[0] == "*":
                            raise ReadError("%s: net %s connects by wildcard" % (where, net[0]))
                        net[1].append(connection)
                    elif word == "+":
                        routing = True
                        break
                    elif word == ";" and index == len(words) - 1:
                        close_net()
                        net = None
                        break
                    else:
                        raise ReadError("%s: net %s not understood at '%s'" % (where, net[0], word))
                if routing and words[-1] == ";":
                    close_net()
                    net = None
                    routing = False
                continue

            # Components and pins, one statement at a time
            if not statement:
                statement_line = number
            statement.extend(words)
            if words[-1] != ";":
                continue
            statement.pop()
            if ";" in statement:
                raise ReadError("%s: two statements on one line" % where)
            where = "%s:%d" % (path, statement_line)
            counted[section] += 1
            if section == "COMPONENTS":
                name, component = parse_component(statement, where)
                if name in layout.components:
                    raise ReadError("%s: component %s appears twice" % (where, name))
                layout.components[name] = component
            else:
                name, direction = parse_port(statement, where)
                layout.ports[name] = direction
            statement = []

    if section is not None or skipping is not None:
        raise ReadError("%s ends inside the %s section" % (path, section or skipping))
    if not ended:
        raise ReadError("%s has no END DESIGN (cut short?)" % path)
    if "COMPONENTS" not in declared:
        raise ReadError("%s has no COMPONENTS section" % path)
    if "NETS" not in declared:
        raise ReadError("%s has no NETS section" % path)
    if layout.units is None:
        raise ReadError("%s has no UNITS line" % path)
    return layout


# CHECK
class Check:
    def __init__(self, layout, macros, prefix, used, scan_in):
        self.layout = layout
        self.macros = macros
        self.prefix = prefix
        self.used = set(used)
        self.used_order = used
        self.scan_in = scan_in
        self.problems = []

        missing = sorted({component[0] for component in layout.components.values()} - set(macros))
        if missing:
            raise ReadError("%d masters are not in the LEFs, among them %s"
                            % (len(missing), ", ".join(missing[:5])))

        pattern = re.compile(re.escape(prefix) + r"(\d{3})_(\w+)$")
        self.spares = {}
        for name in sorted(layout.components):
            if not name.startswith(prefix):
                continue
            match = pattern.match(name)
            if match is None:
                self.fail(name, "spare name not understood", "expected %sNNN_ROLE" % prefix)
                continue
            self.spares[name] = (match.group(1), match.group(2))
        if not self.spares:
            raise ReadError("no spare cells (%s*) in the layout" % prefix)

        self.drivers_of = {}
        self.loads_of = {}

    def fail(self, name, rule, detail):
        self.problems.append("FAIL %s: %s (%s)" % (name, rule, detail))

    def master(self, instance):
        return self.macros[self.layout.components[instance][0]]

    def direction(self, instance, pin):
        if instance == "PIN":
            if pin not in self.layout.ports:
                raise ReadError("net pin %s is not among the PINS" % pin)
            return self.layout.ports[pin] or "INOUT"
        macro = self.master(instance)
        entry = macro.pins.get(pin) or macro.pins.get(pin.replace("\\", ""))
        if entry is None:
            raise ReadError("%s has no pin %s on its master %s" % (instance, pin, macro.name))
        return entry[0]

    def split(self, net):
        if net not in self.drivers_of:
            drivers, loads = [], []
            for instance, pin in self.layout.nets[net]:
                direction = self.direction(instance, pin)
                if instance == "PIN":
                    # An input port drives the block's net, an output port loads it.
                    if direction in ("INPUT", "INOUT"):
                        drivers.append((instance, pin))
                    if direction in ("OUTPUT", "INOUT"):
                        loads.append((instance, pin))
                    continue
                if direction in ("OUTPUT", "INOUT", "FEEDTHRU"):
                    drivers.append((instance, pin))
                if direction in ("INPUT", "INOUT", "FEEDTHRU"):
                    loads.append((instance, pin))
            self.drivers_of[net] = drivers
            self.loads_of[net] = loads
        return self.drivers_of[net], self.loads_of[net]

    def is_spare_tie(self, instance):
        return instance in self.spares and self.master(instance).kind in TIE_CLASSES

    def tied(self, net):
        if net is None:
            return False
        drivers, _ = self.split(net)
        return bool(drivers) and all(self.is_spare_tie(instance) for instance, _ in drivers)

    def describe(self, net):
        if net is None:
            return "unconnected"
        drivers, _ = self.split(net)
        names = ["%s %s" % driver for driver in drivers[:3]]
        return "on net %s, driven by %s" % (net, ", ".join(names) if names else "nothing")

    def others(self, instance, pin):
        net = self.layout.pin_net.get((instance, pin))
        if net is None:
            return None, []
        return net, [connection for connection in self.layout.nets[net] if connection != (instance, pin)]

    @staticmethod
    def listing(connections):
        text = ", ".join("%s %s" % connection for connection in connections[:3])
        if len(connections) > 3:
            text += " and %d more" % (len(connections) - 3)
        return text

    # CONNECTIONS
    def check_connections(self):
        for name in sorted(self.spares):
            macro = self.master(name)
            status = self.layout.components[name][1]
            if status != "FIXED":
                self.fail(name, "not FIXED", status or "no placement")
            if name in self.used:
                self.check_used(name, macro)
            else:
                self.check_unused(name, macro)

        for name in self.used_order:
            if name not in self.spares:
                self.fail(name, "not a spare", "named in the used list, not a spare in the layout")

    def check_unused(self, name, macro):
        for pin in macro.signal_pins("INPUT"):
            net = self.layout.pin_net.get((name, pin))
            if not self.tied(net):
                self.fail(name, "input not tied", "%s %s" % (pin, self.describe(net)))

        for pin in macro.signal_pins("OUTPUT"):
            net, others = self.others(name, pin)
            if self.is_spare_tie(name):
                others = [connection for connection in others
                          if not (connection[0] in self.spares and connection[0] not in self.used
                                  and self.direction(*connection) == "INPUT")]
            if others:
                self.fail(name, "output loaded", "%s on net %s reaches %s" % (pin, net, self.listing(others)))

        if self.is_flop(macro):
            reasons = []
            for pin in ("SI", "SE"):
                net = self.layout.pin_net.get((name, pin))
                if not self.tied(net):
                    reasons.append("%s %s" % (pin, self.describe(net)))
            for pin in macro.signal_pins("OUTPUT"):
                net, others = self.others(name, pin)
                if others:
                    reasons.append("%s drives %s" % (pin, self.listing(others)))
            if reasons:
                self.fail(name, "on a scan chain", "; ".join(reasons))

    def check_used(self, name, macro):
        for pin in macro.signal_pins("INPUT"):
            net = self.layout.pin_net.get((name, pin))
            if net is None or not self.split(net)[0]:
                self.fail(name, "used but input not driven", "%s %s" % (pin, self.describe(net)))

        outputs = macro.signal_pins("OUTPUT")
        if outputs and not any(self.loaded(name, pin) for pin in outputs):
            self.fail(name, "used but output drives nothing", "/".join(outputs))

        if self.is_flop(macro):
            clock = self.layout.pin_net.get((name, "CLK"))
            if clock is None or not any(not self.is_spare_tie(instance) for instance, _ in self.split(clock)[0]):
                self.fail(name, "used but not clocked", "CLK %s" % self.describe(clock))
            reasons = []
            for pin in ("SI", "SE"):
                net = self.layout.pin_net.get((name, pin))
                if net is None or self.tied(net):
                    reasons.append("%s %s" % (pin, self.describe(net)))
            net = self.layout.pin_net.get((name, "SI"))
            if net is not None and not self.tied(net):
                sources = [instance for instance, pin in self.split(net)[0]
                           if instance != "PIN" or pin.startswith(self.scan_in)]
                if not sources:
                    reasons.append("SI %s" % self.describe(net))
            if reasons:
                self.fail(name, "used but not on a scan chain", "; ".join(reasons))

    def loaded(self, name, pin):
        net = self.layout.pin_net.get((name, pin))
        if net is None:
            return False
        return any(load != (name, pin) for load in self.split(net)[1])

    def is_flop(self, macro):
        return "SI" in macro.pins and "SE" in macro.pins

    # GROUPS
    def check_groups(self):
        roles = {}
        for name, (group, role) in self.spares.items():
            roles.setdefault(group, set()).add(role)
        every = set().union(*roles.values())
        for group, present in sorted(roles.items()):
            if present != every:
                self.fail("%s%s" % (self.prefix, group), "group incomplete",
                          "no %s" % ", ".join(sorted(every - present)))
        return roles

    # REACH
    def centre(self, name):
        master, status, x, y, orient = self.layout.components[name]
        macro = self.macros[master]
        width = round(macro.width * self.layout.units)
        height = round(macro.height * self.layout.units)
        if orient in SWAPPED:
            width, height = height, width
        return x + width / 2.0, y + height / 2.0

    def standard_cells(self):
        left_out = {"macros": 0, "spares": 0, "physical": {}}
        cells = []
        unplaced = []
        for name, (master, status, x, y, orient) in self.layout.components.items():
            macro = self.macros[master]
            if macro.kind.startswith("BLOCK"):
                left_out["macros"] += 1
            elif name in self.spares:
                left_out["spares"] += 1
            elif macro.kind.startswith(PHYSICAL_CLASSES) or master.startswith(PHYSICAL_NAMES):
                left_out["physical"][master] = left_out["physical"].get(master, 0) + 1
            elif status not in PLACED:
                unplaced.append(name)
            else:
                cells.append(name)
        if unplaced:
            raise ReadError("%d standard cells are not placed, among them %s, so the reach cannot be judged"
                            % (len(unplaced), unplaced[0]))
        if not cells:
            raise ReadError("no placed standard cells, so the reach cannot be judged")
        return cells, left_out

    def centres(self, names):
        return np.array([self.centre(name) for name in names]) / self.layout.units

    def spares_by_master(self):
        by_master = {}
        for name in sorted(self.spares):
            master, status = self.layout.components[name][:2]
            if status in PLACED:
                by_master.setdefault(master, []).append(name)
        return by_master

    def check_reach(self, reach):
        cells, left_out = self.standard_cells()
        points = self.centres(cells)
        rows = []
        for master, spares in sorted(self.spares_by_master().items()):
            distance, which = nearest(points, self.centres(spares))
            far = int(distance.argmax())
            row = (master, len(spares), float(distance[far]), points[far], cells[far], spares[which[far]])
            rows.append(row)
            if row[2] > reach:
                self.fail(cells[far], "out of reach of %s" % master,
                          "%.3f um from the nearest, %s, over %g um" % (row[2], row[5], reach))
        return len(cells), left_out, rows


def nearest(points, targets):
    distance = np.empty(len(points))
    which = np.empty(len(points), dtype=int)
    # Chunks keep the distance matrix to a few tens of MB.
    step = max(1, 2000000 // len(targets))
    for start in range(0, len(points), step):
        chunk = points[start:start + step]
        squared = np.square(chunk[:, 0:1] - targets[:, 0]) + np.square(chunk[:, 1:2] - targets[:, 1])
        closest = squared.argmin(axis=1)
        which[start:start + step] = closest
        distance[start:start + step] = np.sqrt(squared[np.arange(len(chunk)), closest])
    return distance, which


def report(lines, path):
    for line in lines:
        print(line)
    if path:
        directory = os.path.dirname(path)
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--used")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--reach", type=float, default=16.0)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--report")
    args = parser.parse_args()
    started = time.monotonic()

    lines = ["spare check of %s" % args.def_file]
    try:
        lefs = list(args.lef)
        for directory in args.lef_dir:
            if not os.path.isdir(directory):
                raise ReadError("no LEF folder %s" % directory)
            lefs.extend(sorted(glob.glob(os.path.join(directory, "*.lef"))))
        if not lefs:
            raise ReadError("no LEF files given")
        macros = {}
        for path in lefs:
            read_lef(path, macros)
        used = read_used(args.used) if args.used else []
        layout = read_def(args.def_file)

        check = Check(layout, macros, args.prefix, used, args.scan_in)
        check.check_connections()
        roles = check.check_groups()
        count, left_out, rows = check.check_reach(args.reach)
    except (ReadError, ValueError) as error:
        lines.append("FAIL read: %s" % error)
        lines.append("SPARE CHECK FAIL: 1 problems")
        report(lines, args.report)
        return 2

    # REPORT
    masters = {}
    for name in check.spares:
        master = layout.components[name][0]
        masters[master] = masters.get(master, 0) + 1
    lines.append("spare groups %d, spare cells %d, used %d%s"
                 % (len(roles), len(check.spares), len(used), " (%s)" % args.used if args.used else ""))
    lines.append("spare cells by master")
    for master, number in sorted(masters.items()):
        lines.append("  %-24s %5d" % (master, number))

    physical = sum(left_out["physical"].values())
    lines.append("standard cells %d; left out: %d macros, %d spares, %d physical-only cells"
                 % (count, left_out["macros"], left_out["spares"], physical))
    for master, number in sorted(left_out["physical"].items()):
        lines.append("  %-24s %5d" % (master, number))

    lines.append("farthest standard cell from the nearest spare of each master, reach %g um" % args.reach)
    lines.append("  %-24s %6s %9s %9s %9s  %-18s %s"
                 % ("master", "spares", "distance", "x", "y", "nearest spare", "cell"))
    for master, number, distance, point, cell, spare in rows:
        lines.append("  %-24s %6d %9.3f %9.3f %9.3f  %-18s %s"
                     % (master, number, distance, point[0], point[1], spare, cell))
    if used:
        lines.append("used spares")
        for name in used:
            lines.append("  %s %s" % (name, layout.components[name][0] if name in check.spares else "(not a spare)"))
    lines.append("time %.1f s" % (time.monotonic() - started))

    lines.extend(check.problems)
    if check.problems:
        lines.append("SPARE CHECK FAIL: %d problems" % len(check.problems))
    else:
        lines.append("SPARE CHECK PASS")
    report(lines, args.report)
    return 1 if check.problems else 0


if __name__ == "__main__":
    # A crash exits with status 2 so that it is not taken for a failed rule.
    try:
        status = main()
    except Exception:
        traceback.print_exc()
        print("SPARE CHECK FAIL: 1 problems")
        status = 2
    sys.exit(status)
