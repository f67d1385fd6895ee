import re

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


def clean_net(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:].strip()
    return text


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    """Instances, drivers and assigns of one module of a flat structural netlist."""

    def __init__(self, path, top):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        start = re.search(r"\bmodule\s+\\?%s\b" % re.escape(top), text)
        if start is None:
            raise ValueError("module %s not found in %s" % (top, path))
        end = text.find("endmodule", start.end())
        body = text[start.end():end]
        self.instances = []
        self.driver = {}
        self.alias = {}
        for statement in body.split(";"):
            self._statement(statement.strip())

    def _statement(self, statement):
        if not statement:
            return
        word = statement.split(None, 1)[0]
        if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            return
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            self.alias[clean_net(left)] = clean_net(right)
            return
        match = re.match(r"(\S+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if match is None:
            return
        cell = match.group(1)
        name = clean_net(match.group(2))
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", match.group(3)):
            pins[pin.group(1)] = clean_net(pin.group(2))
        instance = Instance(cell, name, pins)
        self.instances.append(instance)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                self.driver[net] = (instance, pin)
