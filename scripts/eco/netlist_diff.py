#!/usr/bin/env python3
"""Compares two synthesized netlists register by register and writes the patch
that turns the first into the second, for the ECO stage to apply."""
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
PORT_BUFFER = re.compile(r"^BUFx")


# LIBERTY
def read_liberty(paths):
    """Pin directions and output functions of every cell, bus pins bit by bit."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        closing = matching_braces(text)
        widths = {}
        for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", text[match.end():closing[match.end() - 1]])
            if width:
                widths[match.group(1)] = int(width.group(1))
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            end = closing[match.end() - 1]
            pins = {}
            for pin in re.compile(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{").finditer(text, match.end(), end):
                inner = text[pin.end():closing[pin.end() - 1]]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", inner)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", inner)
                entry = (direction.group(1) if direction else "internal", function.group(1) if function else None)
                if pin.group(1) == "bus":
                    bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", inner)
                    width = widths.get(bus_type.group(1)) if bus_type else None
                    if width is None:
                        raise SystemExit("netlist_diff: no width for bus %s of %s" % (pin.group(2), name))
                    pins[pin.group(2)] = ("bus", width, entry[0])
                elif pin.group(2) not in pins:
                    pins[pin.group(2)] = entry
            cells[name] = pins
    return cells


def matching_braces(text):
    closing = {}
    stack = []
    for brace in re.finditer(r"[{}]", text):
        if brace.group(0) == "{":
            stack.append(brace.start())
        else:
            closing[stack.pop()] = brace.start()
    if stack:
        raise SystemExit("netlist_diff: unbalanced braces in a Liberty file")
    return closing


def python_function(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), function, "eval")


# NETLIST
class Cell:
    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins      # pin bit name -> net


class Netlist:
    def __init__(self, path, top, library):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
        if start is None:
            raise SystemExit("netlist_diff: module %s not in %s" % (top, path))
        body = text[start.end():text.index("endmodule", start.end())]
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.driver = {}      # net -> (cell, pin)
        self.loads = defaultdict(list)
        for statement in split_statements(body):
            self.statement(statement, library)

    def statement(self, statement, library):
        words = statement.split(None, 1)
        if not words:
            return
        if words[0] in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [clean(name) for name in match.group(5).split(",")]
            target = self.inputs if words[0] == "input" else self.outputs
            for name in names:
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        target.add("%s[%d]" % (name, bit))
                else:
                    target.add(name)
            return
        if words[0] in ("wire", "reg", "inout", "assign", "supply0", "supply1"):
            if words[0] == "assign":
                raise SystemExit("netlist_diff: assign statements are not expected: %s" % statement[:80])
            return
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            return
        master, name = match.group(1), clean(match.group(2))
        if master not in library:
            raise SystemExit("netlist_diff: cell %s has no Liberty view" % master)
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?=,\s*\.|$)", match.group(3).strip(), re.S):
            pin_name, expression = pin.group(1), pin.group(2)
            kind = library[master].get(pin_name)
            if kind is None:
                raise SystemExit("netlist_diff: %s has no pin %s" % (master, pin_name))
            if expression == "":
                continue
            if kind[0] == "bus":
                bits = concatenation(expression)
                if len(bits) != kind[1]:
                    raise SystemExit("netlist_diff: %s.%s has %d bits, not %d" % (name, pin_name, len(bits), kind[1]))
                for index, net in enumerate(reversed(bits)):
                    pins["%s[%d]" % (pin_name, index)] = net
            else:
                pins[pin_name] = clean(expression)
        cell = Cell(name, master, pins)
        self.cells[name] = cell
        for pin, net in pins.items():
            if direction(library, master, pin) == "output":
                if net in self.driver:
                    raise SystemExit("netlist_diff: net %s has two drivers" % net)
                self.driver[net] = (cell, pin)
            else:
                self.loads[net].append((cell, pin))


def split_statements(body):
    statement = []
    for token in re.split(r"(;)", body):
        if token == ";":
            yield "".join(statement).strip()
            statement = []
        else:
            statement.append(token)


def clean(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


def concatenation(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        return [clean(part) for part in expression[1:-1].split(",")]
    return [clean(expression)]


def direction(library, master, pin):
    entry = library[master].get(re.sub(r"\[\d+\]$", "", pin))
    return entry[2] if entry[0] == "bus" else entry[0]


# RANDOM SIMULATION
def signatures(netlist, library, leaf_values, width):
    mask = (1 << width) - 1
    values = {}
    compiled = {}

    def value(net):
        if net in values:
            return values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return mask
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top in netlist.inputs or top not in netlist.driver:
                values[top] = leaf_values(("port", top) if top in netlist.inputs else ("free", top))
                stack.pop()
                continue
            cell, pin = netlist.driver[top]
            if SEQUENTIAL.match(cell.master) or cell.master.startswith("fake"):
                values[top] = leaf_values(("register", cell.name, pin))
                stack.pop()
                continue
            missing = [input_net for input_pin, input_net in cell.pins.items()
                       if direction(library, cell.master, input_pin) == "input" and input_net not in values
                       and input_net not in ("1'b0", "1'h0", "1'b1", "1'h1")]
            if missing:
                stack.extend(missing)
                continue
            function = library[cell.master][pin][1]
            if function is None:
                raise SystemExit("netlist_diff: %s.%s has no function" % (cell.master, pin))
            key = (cell.master, pin)
            if key not in compiled:
                compiled[key] = python_function(function)
            arguments = {}
            for input_pin, input_net in cell.pins.items():
                if direction(library, cell.master, input_pin) == "input":
                    arguments[input_pin] = value_known(values, input_net, mask)
            values[top] = eval(compiled[key], {}, arguments) & mask
            stack.pop()
        return values[net]

    ends = {}
    for cell in netlist.cells.values():
        if not (SEQUENTIAL.match(cell.master) or cell.master.startswith("fake")):
            continue
        for pin, net in cell.pins.items():
            if direction(library, cell.master, pin) == "input":
                ends["%s/%s" % (cell.name, pin)] = value(net)
    for port in netlist.outputs:
        ends["port:" + port] = value(port)
    return ends


def reads_new_registers(netlist, library, registers):
    """Endpoints with a new register in their fan-in cone."""
    pending = [net for name in registers for pin, net in netlist.cells[name].pins.items()
               if direction(library, netlist.cells[name].master, pin) == "output"]
    seen = set(pending)
    ends = set()
    while pending:
        net = pending.pop()
        if net in netlist.outputs:
            ends.add("port:" + net)
        for cell, pin in netlist.loads[net]:
            if SEQUENTIAL.match(cell.master) or cell.master.startswith("fake"):
                ends.add("%s/%s" % (cell.name, pin))
                continue
            for output_pin, output_net in cell.pins.items():
                if direction(library, cell.master, output_pin) == "output" and output_net not in seen:
                    seen.add(output_net)
                    pending.append(output_net)
    return ends


def value_known(values, net, mask):
    if net in ("1'b0", "1'h0"):
        return 0
    if net in ("1'b1", "1'h1"):
        return mask
    return values[net]


# PATCH
def cone(netlist, library, start_net, old, cells, references):
    """Adds the combinational cells behind start_net to cells and returns the
    reference of the net that the endpoint is to take."""
    def reference(net):
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            raise SystemExit("netlist_diff: a constant without a tie cell reaches %s" % start_net)
        if net in netlist.inputs:
            return "port:" + net
        cell, pin = netlist.driver[net]
        if SEQUENTIAL.match(cell.master) or cell.master.startswith("fake"):
            if cell.name in old.cells:
                return "old:%s:%s" % (cell.name, pin)
            return "new:" + net
        if PORT_BUFFER.match(cell.master) and cell.pins.get("A") in netlist.inputs:
            return "port:" + cell.pins["A"]
        return "new:" + net

    pending = [start_net]
    while pending:
        net = pending.pop()
        ref = reference(net)
        references[net] = ref
        if not ref.startswith("new:"):
            continue
        cell, _pin = netlist.driver[net]
        if SEQUENTIAL.match(cell.master) or cell.master.startswith("fake") or cell.name in cells:
            continue
        cells[cell.name] = cell
        for input_pin, input_net in cell.pins.items():
            if direction(library, cell.master, input_pin) == "input" and input_net not in references:
                pending.append(input_net)
    return references[start_net]


def tcl_list(items):
    return "{" + " ".join(tcl_word(item) for item in items) + "}"


def tcl_word(text):
    if re.match(r"^[\w.:/\[\]$-]+$", text) and "[" not in text and "$" not in text:
        return text
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="release netlist from synthesis")
    parser.add_argument("new", help="patched netlist from synthesis")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--top", default="rxcorr")
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--patch", required=True, help="Tcl file the ECO stage sources")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old, args.top, library)
    new = Netlist(args.new, args.top, library)
    if old.inputs != new.inputs or old.outputs != new.outputs:
        raise SystemExit("netlist_diff: the ports differ")

    # One random word per leaf, the same in both netlists.
    leaf_words = {}

    def leaf_values(key):
        if key[0] == "free":
            raise SystemExit("netlist_diff: net %s has no driver" % key[1])
        if key not in leaf_words:
            leaf_words[key] = random.getrandbits(args.vectors)
        return leaf_words[key]

    random.seed(1)
    old_ends = signatures(old, library, leaf_values, args.vectors)
    new_ends = signatures(new, library, leaf_values, args.vectors)

    new_registers = sorted(name for name, cell in new.cells.items()
                           if (SEQUENTIAL.match(cell.master) or cell.master.startswith("fake")) and name not in old.cells)
    gone_registers = sorted(name for name, cell in old.cells.items()
                            if (SEQUENTIAL.match(cell.master) or cell.master.startswith("fake")) and name not in new.cells)
    # An endpoint that reads a new register changed, even where random words
    # rarely show it (a register read at one address, say).
    changed = {end for end in new_ends if end in old_ends and old_ends[end] != new_ends[end]}
    simulated = len(changed)
    reached = reads_new_registers(new, library, new_registers)
    changed |= {end for end in reached if end in old_ends}
    changed = sorted(changed)
    if gone_registers:
        raise SystemExit("netlist_diff: registers removed, which the stage does not handle: %s" % " ".join(gone_registers[:5]))
    if any(end.startswith("port:") for end in changed):
        raise SystemExit("netlist_diff: output ports changed, which the stage does not handle: %s"
                         % " ".join(end for end in changed if end.startswith("port:")))
    clock_pins = [end for end in changed if end.split("/")[1] in ("CLK", "clk", "GCLK")]
    if clock_pins:
        raise SystemExit("netlist_diff: clock pins changed: %s" % " ".join(clock_pins[:5]))

    # Cones of the changed endpoints and of the new registers' inputs.
    cells = {}
    references = {}
    endpoints = []
    for end in changed:
        name, pin = end.split("/")
        net = new.cells[name].pins[pin]
        endpoints.append((name, pin, cone(new, library, net, old, cells, references)))
    registers = []
    for name in new_registers:
        cell = new.cells[name]
        if cell.master.startswith(("fake", "ICG")):
            raise SystemExit("netlist_diff: new macro or clock gate %s, which the stage does not handle" % name)
        connections = []
        clock_peers = []
        for pin, net in sorted(cell.pins.items()):
            if pin == "CLK":
                clock_peers = sorted(peer.name for peer, peer_pin in new.loads[net]
                                     if peer_pin == "CLK" and peer.name in old.cells)[:8]
                if not clock_peers:
                    raise SystemExit("netlist_diff: no release register shares the clock of %s" % name)
                continue
            if direction(library, cell.master, pin) == "input":
                connections += [pin, cone(new, library, net, old, cells, references)]
            else:
                connections += [pin, "new:" + net]
        registers.append((name, cell.master, connections, clock_peers))

    # PATCH FILE
    with open(args.patch, "w") as handle:
        handle.write("# Generated by scripts/eco/netlist_diff.py from %s and %s.\n" % (args.old, args.new))
        handle.write("set eco_cells {\n")
        for name in sorted(cells):
            cell = cells[name]
            pins = []
            for pin, net in sorted(cell.pins.items()):
                if direction(library, cell.master, pin) == "input":
                    pins += [pin, references.get(net) or constant(net, name)]
                else:
                    pins += [pin, "new:" + net]
            handle.write("  {%s %s %s}\n" % (tcl_word(name), cell.master, tcl_list(pins)))
        handle.write("}\nset eco_endpoints {\n")
        for name, pin, ref in endpoints:
            handle.write("  %s\n" % tcl_list([name, pin, ref]))
        handle.write("}\nset eco_registers {\n")
        for name, master, connections, peers in registers:
            handle.write("  {%s %s %s %s}\n" % (tcl_word(name), master, tcl_list(connections), tcl_list(peers)))
        handle.write("}\n")

    # REPORT
    masters = defaultdict(int)
    for cell in cells.values():
        masters[re.sub(r"_ASAP7_75t_\w+$", "", cell.master)] += 1
    with open(args.report, "w") as handle:
        handle.write("endpoints compared %d, changed %d (%d by random words), new registers %d, random vectors %d\n" % (
            len([end for end in new_ends if end in old_ends]), len(changed), simulated, len(new_registers), args.vectors))
        handle.write("cells copied from the patched netlist %d\n" % len(cells))
        handle.write("  " + " ".join("%s %d" % item for item in sorted(masters.items())) + "\n")
        handle.write("changed endpoints\n")
        for name, pin, ref in endpoints:
            handle.write("  %s/%s\n" % (name, pin))
        handle.write("new registers\n")
        for name, master, _connections, _peers in registers:
            handle.write("  %s %s\n" % (name, master))
    print(open(args.report).read().split("changed endpoints")[0].strip())
    return 0


def constant(net, name):
    raise SystemExit("netlist_diff: %s reads the constant %s directly" % (name, net))


if __name__ == "__main__":
    sys.exit(main())
