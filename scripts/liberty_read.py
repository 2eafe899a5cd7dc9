# ==============================================================
# liberty_read.py   Small reader of Liberty groups and attributes
# ==============================================================

import re

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n)
  | (?P<comment>/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[{}();:,])
  | (?P<word>[^\s{}();:,"]+)
''', re.VERBOSE | re.DOTALL)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    @property
    def name(self):
        return self.args[0] if self.args else ""

    def find(self, kind, name=None):
        return [group for group in self.groups if group.kind == kind and (name is None or group.name == name)]

    def __repr__(self):
        return f"{self.kind}({', '.join(self.args)})"


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise LibertyError(f"line {line}: cannot read '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group(kind)
        if kind == "string":
            value = value[1:-1]
        yield kind, value


def parse(text):
    """The top group of a Liberty file (the library)."""
    stream = list(tokens(text))
    position = 0

    def expect(value):
        nonlocal position
        if position >= len(stream) or stream[position][1] != value:
            found = stream[position][1] if position < len(stream) else "end of file"
            raise LibertyError(f"expected '{value}', found '{found}'")
        position += 1

    def parse_group_body(group):
        nonlocal position
        while True:
            if position >= len(stream):
                raise LibertyError(f"group {group!r} has no end")
            kind, value = stream[position]
            if value == "}":
                position += 1
                return
            if value == ";":
                position += 1
                continue
            name = value
            position += 1
            if position >= len(stream):
                raise LibertyError(f"statement {name} has no end")
            follow = stream[position][1]
            if follow == ":":
                position += 1
                parts = []
                while position < len(stream) and stream[position][1] not in (";", "}"):
                    parts.append(stream[position][1])
                    position += 1
                if position < len(stream) and stream[position][1] == ";":
                    position += 1
                group.attrs[name] = " ".join(parts)
            elif follow == "(":
                position += 1
                args = []
                while stream[position][1] != ")":
                    if stream[position][1] != ",":
                        args.append(stream[position][1])
                    position += 1
                position += 1
                if position < len(stream) and stream[position][1] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_group_body(child)
                    group.groups.append(child)
                else:
                    group.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"cannot read statement {name} {follow}")

    if not stream:
        raise LibertyError("empty file")
    kind = stream[position][1]
    position += 1
    expect("(")
    args = []
    while stream[position][1] != ")":
        if stream[position][1] != ",":
            args.append(stream[position][1])
        position += 1
    position += 1
    expect("{")
    library = Group(kind, args)
    parse_group_body(library)
    return library


def read(path):
    with open(path) as source:
        return parse(source.read())


def numbers(text):
    return [float(value) for value in re.split(r"[\s,]+", text.strip().strip('"')) if value]


def pins_of(cell, library):
    """{bit name: pin group, bus group or None} of a cell, buses expanded to bits."""
    bus_types = {}
    for group in library.find("type"):
        first = int(float(group.attrs.get("bit_from", "0")))
        last = int(float(group.attrs.get("bit_to", "0")))
        bus_types[group.name] = (first, last)
    found = {}
    for pin in cell.find("pin"):
        found[pin.name] = (pin, None)
    for bus in cell.find("bus"):
        bus_type = bus.attrs.get("bus_type", "")
        if bus_type not in bus_types:
            raise LibertyError(f"bus {bus.name} has unknown bus_type '{bus_type}'")
        first, last = bus_types[bus_type]
        members = {pin.name: pin for pin in bus.find("pin")}
        for index in range(min(first, last), max(first, last) + 1):
            bit = f"{bus.name}[{index}]"
            found[bit] = (members.get(bit), bus)
    return found


def attribute(pin, bus, name):
    """A pin's attribute, else its bus's."""
    if pin is not None and name in pin.attrs:
        return pin.attrs[name]
    if bus is not None and name in bus.attrs:
        return bus.attrs[name]
    return None


def timings(pin, bus):
    """Timing groups of a bus bit: its own, else its bus's."""
    own = pin.find("timing") if pin is not None else []
    return own if own else (bus.find("timing") if bus is not None else [])


def table_values(group):
    """Values and index_1 of a table group, flattened."""
    values = [value for row in group.complex.get("values", []) for part in row for value in numbers(part)]
    index = [value for row in group.complex.get("index_1", []) for part in row for value in numbers(part)]
    return values, index
