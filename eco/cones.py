#!/usr/bin/env python3
# ==============================================================
# cones.py   Changed register cones between two netlists
# ==============================================================

import argparse
import fnmatch
import random
import re
import sys
from collections import defaultdict

# Random patterns: four segments of equal width, drawn with a one
# probability of 1/2, 1/2, 1/4 and 3/4, so that wide compares and
# all-zero or all-one words are reached too
SEGMENT = 4096
WIDTH = 4 * SEGMENT
MASK = (1 << WIDTH) - 1

REGISTER = re.compile(r"^(.*?)\$_[A-Z0-9_]+$")
GENERATED = re.compile(r"(^|\.)(_\d+_|clockgate\$_\d+)$")


# --------------------------------------------------------------
# Liberty: pin directions, functions and kinds of cell
# --------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = "comb"
        self.flop = self.latch = self.gate = False
        self.direction = {}
        self.function = {}

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]


def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        for line in open(path):
            text = re.sub(r'"[^"]*"', '""', line)
            header = re.match(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{', line)
            cell = next((entry[1] for entry in stack if entry[0] == "cell"), None)
            if header and header.group(1) == "cell":
                cells.setdefault(header.group(2), Cell(header.group(2)))
            elif cell and header and header.group(1) in ("ff", "ff_bank"):
                cells[cell].flop = True
            elif cell and header and header.group(1) in ("latch", "latch_bank"):
                cells[cell].latch = True
            if cell:
                pins = [entry[1] for entry in stack if entry[0] in ("pin", "bus")]
                match = re.match(r'\s*direction\s*:\s*"?(\w+)', line)
                if match and pins:
                    cells[cell].direction.setdefault(pins[-1], match.group(1))
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and pins:
                    cells[cell].function[pins[-1]] = match.group(1)
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cells[cell].gate = True
            for index, mark in enumerate(re.findall(r"[{}]", text)):
                if mark == "{":
                    if index == 0 and header:
                        stack.append((header.group(1), re.sub(r"\[.*\]$", "", header.group(2))))
                    else:
                        stack.append(("other", ""))
                elif stack:
                    stack.pop()
    alias = cells.setdefault("assign", Cell("assign"))
    alias.direction = {"A": "input", "X": "output"}
    alias.function = {"X": "A"}
    for cell in cells.values():
        if cell.name.startswith("RM_IHPSG13_"):
            cell.kind = "macro"
        elif cell.gate:
            cell.kind = "gate"
        elif cell.flop:
            cell.kind = "flop"
        elif cell.latch:
            cell.kind = "latch"
        elif cell.outputs() and all(cell.function.get(pin) in ("0", "1") for pin in cell.outputs()):
            cell.kind = "tie"
    return cells


# Liberty functions become Python expressions over big integers
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!*&+|^']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "(":
            value = either()
            take()
        elif token == "!":
            value = f"(M^{primary()})"
        elif token == "0":
            value = "0"
        elif token == "1":
            value = "M"
        else:
            value = f"v['{token}']"
        while peek() == "'":
            take()
            value = f"(M^{value})"
        return value

    def both():
        value = primary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            value = f"({value}&{primary()})"
        return value

    def parity():
        value = both()
        while peek() == "^":
            take()
            value = f"({value}^{both()})"
        return value

    def either():
        value = parity()
        while peek() in ("+", "|"):
            take()
            value = f"({value}|{parity()})"
        return value

    expression = either()
    return eval(f"lambda v, M: {expression}")


# --------------------------------------------------------------
# Flat netlist
# --------------------------------------------------------------
class Netlist:
    def __init__(self, path, library):
        self.inputs, self.outputs = [], []
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            match = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*$", statement)
            if match:
                kind, high, low, name = match.groups()
                name = name.lstrip("\\")
                if kind in ("input", "output"):
                    bits = [name] if high is None else [
                        f"{name}[{index}]" for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                    (self.inputs if kind == "input" else self.outputs).extend(bits)
                continue
            match = re.match(r"assign\s+(\\\S+|[\w$\[\]]+)\s*=\s*(\\\S+|[\w$\[\]']+)\s*$", statement)
            if match:
                target, source = (net_name(part) for part in match.groups())
                self.cells[f"assign {target}"] = ("assign", {"A": source, "X": target})
                continue
            match = re.match(r"([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"cones: cannot read the statement: {statement[:100]}")
            master, name, connections = match.groups()
            name = name.lstrip("\\")
            if master not in library:
                raise SystemExit(f"cones: {name} is a {master}, which no Liberty file holds")
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\})|[^()]*?)\s*\)\s*(?=,|$)", connections, flags=re.S):
                value = value.strip()
                if value.startswith("{"):
                    parts = [part.strip() for part in value[1:-1].split(",")]
                    for index, part in enumerate(parts):
                        if part:
                            pins[f"{pin}[{len(parts) - 1 - index}]"] = net_name(part)
                elif value:
                    pins[pin] = net_name(value)
            self.cells[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("port", port)
        for name, (master, pins) in self.cells.items():
            cell = library[master]
            for pin, net in pins.items():
                way = cell.direction.get(re.sub(r"\[\d+\]$", "", pin))
                if way == "output":
                    if net in self.driver:
                        raise SystemExit(f"cones: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.output_nets = {port: port for port in self.outputs}


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].split()[0]
    if re.fullmatch(r"1'b[01]", token):
        return "const" + token[-1]
    return re.sub(r"\s+", "", token)


# --------------------------------------------------------------
# Random simulation of the logic between registers
# --------------------------------------------------------------
def draw(key):
    source = random.Random(key)
    half = lambda: source.getrandbits(SEGMENT)
    parts = [half(), half(), half() & half(), half() | half()]
    value = 0
    for part in parts:
        value = (value << SEGMENT) | part
    return value


def registers_of(netlist, library):
    found = {}
    for name, (master, _) in netlist.cells.items():
        if library[master].kind in ("flop", "latch"):
            match = REGISTER.match(name)
            base = match.group(1) if match else name
            if base in found:
                raise SystemExit(f"cones: two registers are named {base}")
            found[base] = name
    return found


# Kit cells that the RTL instantiates keep their own names, and both
# netlists are read with the first one's set of them
KEPT = set()


def is_kept(name, cell):
    return cell.kind == "comb" and name in KEPT


def find_kept(netlist, library):
    return {name for name, (master, _) in netlist.cells.items()
            if library[master].kind == "comb" and not GENERATED.search(name)}


def simulate(netlist, library, held):
    """Value of every data net; None on nets that carry a clock."""
    value = {"const0": 0, "const1": MASK}
    for port in netlist.inputs:
        value[port] = held[port] if port in held else draw("in:" + port)
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell.kind in ("flop", "latch"):
            match = REGISTER.match(name)
            base = match.group(1) if match else name
            for pin in cell.outputs():
                if pin in pins:
                    value[pins[pin]] = draw(f"reg:{base}/{pin}")
        elif cell.kind == "macro" or (cell.kind == "comb" and is_kept(name, cell)):
            for pin, net in pins.items():
                if cell.direction.get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                    value[net] = draw(f"box:{name}/{pin}")
        elif cell.kind == "tie":
            for pin in cell.outputs():
                if pin in pins:
                    value[pins[pin]] = MASK if cell.function[pin] == "1" else 0
        elif cell.kind == "gate":
            for pin in cell.outputs():
                if pin in pins:
                    value[pins[pin]] = None

    # Combinational cells in order, from the nets that are known
    functions = {}
    waiting = {}
    ready = []
    readers = defaultdict(list)
    for name, (master, pins) in netlist.cells.items():
        cell = library[master]
        if cell.kind != "comb" or is_kept(name, cell):
            continue
        unknown = {pins[pin] for pin in cell.inputs() if pin in pins and pins[pin] not in value}
        for net in unknown:
            readers[net].append(name)
        waiting[name] = len(unknown)
        if not unknown:
            ready.append(name)
    while ready:
        name = ready.pop()
        master, pins = netlist.cells[name]
        cell = library[master]
        inputs = {pin: value.get(pins.get(pin), 0) for pin in cell.inputs()}
        clocked = any(inputs[pin] is None for pin in inputs)
        for pin in cell.outputs():
            if pin not in pins:
                continue
            if clocked:
                result = None
            else:
                key = (master, pin)
                if key not in functions:
                    functions[key] = compile_function(cell.function[pin])
                result = functions[key](inputs, MASK)
            net = pins[pin]
            value[net] = result
            for reader in readers.pop(net, ()):
                waiting[reader] -= 1
                if waiting[reader] == 0:
                    ready.append(reader)
    stuck = [name for name, count in waiting.items() if count > 0]
    if stuck:
        raise SystemExit(f"cones: {len(stuck)} cells are on a loop or read an undriven net, {stuck[0]} among them")
    return value


# --------------------------------------------------------------
# Clock of each register and macro clock pin
# --------------------------------------------------------------
def trace_clock(netlist, library, value, net):
    """(root port, inversions, enable, inferred gates) of a clock net."""
    inverted, enable, inferred = 0, MASK, []
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"cones: clock net {net} has no driver")
        name, pin = driver
        if name == "port":
            return pin, inverted, enable, inferred
        master, pins = netlist.cells[name]
        cell = library[master]
        if cell.kind == "gate":
            gate = value.get(pins.get("GATE"), 0) | value.get(pins.get("SCE"), 0)
            enable &= gate
            if GENERATED.search(name):
                inferred.append(name)
            net = pins["CLK"]
        elif cell.kind == "comb" and cell.function.get(pin) in ("A", "!(A)"):
            inverted ^= cell.function[pin] == "!(A)"
            net = pins["A"]
        else:
            raise SystemExit(f"cones: the clock of net {net} passes {name} ({master})")
    raise SystemExit(f"cones: the clock of net {net} does not end at a port")


def describe(netlist, library, value):
    """Each register's data, enable, clock, reset and next state."""
    registers = {}
    for base, name in registers_of(netlist, library).items():
        master, pins = netlist.cells[name]
        cell = library[master]
        if cell.kind != "flop" or "Q" not in cell.outputs():
            raise SystemExit(f"cones: register {name} ({master}) is not a flop with Q")
        root, inverted, enable, inferred = trace_clock(netlist, library, value, pins["CLK"])
        data = value.get(pins.get("D"))
        if "SCE" in pins:
            scan = value.get(pins["SCE"], 0)
            data = (scan & value.get(pins.get("SCD"), 0)) | (~scan & MASK & data)
        reset = value.get(pins.get("RESET_B"), MASK)
        held = draw(f"reg:{base}/Q")
        registers[base] = {
            "name": name, "master": master, "root": (root, inverted), "enable": enable,
            "inferred": inferred, "data": data, "reset": reset,
            "next": (enable & data) | (~enable & MASK & held)}
    return registers


# --------------------------------------------------------------
# Registers, ports and boxes that a net reads through logic
# --------------------------------------------------------------
# Random patterns miss a change that shows only in a rare combination
# of inputs, such as a wide condition that gains one more term (run E15:
# in_state[1] took lane_busy[2] as well and kept the release's cone).
# Two nets are taken as the same only if they also read the same sources.
class Support:
    def __init__(self, netlist, library):
        self.netlist, self.library = netlist, library
        self.memo = {}

    def of(self, net):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.memo:
                pending.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None or current in ("const0", "const1"):
                self.memo[current] = frozenset()
                pending.pop()
                continue
            name, pin = driver
            if name == "port":
                self.memo[current] = frozenset(["in:" + pin])
                pending.pop()
                continue
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            if cell.kind in ("flop", "latch"):
                match = REGISTER.match(name)
                self.memo[current] = frozenset(["reg:" + (match.group(1) if match else name)])
            elif cell.kind == "macro" or is_kept(name, cell):
                self.memo[current] = frozenset([f"box:{name}/{pin}"])
            elif cell.kind != "comb":
                self.memo[current] = frozenset()
            else:
                inputs = [pins[item] for item in cell.inputs() if item in pins]
                missing = [item for item in inputs if item not in self.memo]
                if missing:
                    pending.extend(missing)
                    continue
                self.memo[current] = frozenset().union(*(self.memo[item] for item in inputs))
            pending.pop()
        return self.memo[net]


# --------------------------------------------------------------
# Cones of the patched netlist
# --------------------------------------------------------------
class Cones:
    def __init__(self, netlist, library, registers, values, reuse, supports=None):
        self.netlist, self.library, self.values, self.reuse = netlist, library, values, reuse
        self.supports = supports
        self.register_of = {}
        for base, name in registers.items():
            self.register_of[name] = base
        self.cells = {}
        self.reused = set()

    def layout_net(self, net, reader):
        """A net of the layout that carries the same function, for a reader in PD_SW."""
        value = self.values.get(net)
        if not self.reuse or value in (None, 0, MASK) or not reader.startswith("u_core."):
            return ""
        found = self.reuse.get(value, "")
        if found and self.supports:
            mine, theirs = self.supports
            if mine.of(net) != theirs.of(found):
                return ""
        if found:
            self.reused.add(found)
        return found

    def reference(self, net):
        """A net's name in the database patch: a new net, or one that the layout has."""
        if net in ("const0", "const1"):
            raise SystemExit("cones: a constant net in a copied cone")
        driver = self.netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"cones: net {net} of the patched netlist has no driver")
        name, pin = driver
        if name == "port":
            return f"in {pin}"
        master, _ = self.netlist.cells[name]
        cell = self.library[master]
        if cell.kind in ("flop", "latch"):
            return f"reg {self.register_of[name]}"
        if cell.kind == "macro" or is_kept(name, cell):
            return f"box {name} {pin}"
        if cell.kind == "gate":
            raise SystemExit(f"cones: clock net {net} is read as data in a copied cone")
        return f"new {net}"

    def take(self, net, reader):
        """Copies the logic that drives the net, back to registers, ports, boxes
        and nets of the layout that carry the same function."""
        found = self.layout_net(net, reader)
        if found:
            return f"db {found}"
        pending = [net]
        while pending:
            next_net = pending.pop()
            reference = self.reference(next_net)
            if not reference.startswith("new "):
                continue
            name, _ = self.netlist.driver[next_net]
            if name in self.cells:
                continue
            master, pins = self.netlist.cells[name]
            self.cells[name] = master
            for pin in self.library[master].inputs():
                if pin in pins and not self.layout_net(pins[pin], name):
                    pending.append(pins[pin])
        return self.reference(net)

    def pin_reference(self, name, net):
        found = self.layout_net(net, name)
        return f"db {found}" if found else self.reference(net)


def patch_name(name, tag):
    path, _, leaf = name.rpartition(".")
    leaf = leaf.strip("_") or "x"
    return f"{path + '.' if path else ''}eco1_{tag}{leaf}"


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Registers and ports whose cones differ between two netlists")
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--list", required=True, help="text list of the changes")
    parser.add_argument("--patch", required=True, help="Tcl lists for the layout script")
    parser.add_argument("--layout", help="netlist of the layout, whose nets the copied cones may take")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, NAME=0 or NAME=1")
    parser.add_argument("--skip", action="append", default=[], help="output ports and INSTANCE/PIN left out (glob)")
    parser.add_argument("--same", action="store_true",
                        help="fail unless every register, output port and box input of the second netlist acts as in the first")
    args = parser.parse_args()

    library = read_liberty(args.lib)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    if set(old.inputs) != set(new.inputs) or set(old.outputs) != set(new.outputs):
        raise SystemExit("cones: the ports differ; a patch that changes ports needs pins as well")
    KEPT.update(find_kept(old, library))
    held = {}
    for entry in args.hold:
        name, _, level = entry.partition("=")
        held[name] = MASK if level == "1" else 0
    skipped = lambda name: any(fnmatch.fnmatchcase(name, pattern) for pattern in args.skip)
    old_values = simulate(old, library, held)
    new_values = simulate(new, library, held)
    was = describe(old, library, old_values)
    now = describe(new, library, new_values)

    # Clock and reset classes of the release's registers
    clock_class = defaultdict(list)
    reset_class = defaultdict(list)
    for base, register in was.items():
        clock_class[(register["root"], register["enable"])].append(base)
        reset_class[register["reset"]].append(base)
    clock_index, reset_index = {}, {}

    def class_of(table, key):
        index = clock_index if table is clock_class else reset_index
        if key not in index:
            index[key] = len(index)
        return str(index[key])

    def base_enable(register, netlist, values):
        """Enable of the register's clock without the gates that synthesis inferred."""
        name = register["name"]
        root, inverted, enable, inferred = trace_clock(netlist, library, values, netlist.cells[name][1]["CLK"])
        for gate in inferred:
            pins = netlist.cells[gate][1]
            if values.get(pins.get("SCE"), 0):
                raise SystemExit(f"cones: inferred clock gate {gate} has a test enable that is not tied low")
        net = netlist.cells[name][1]["CLK"]
        enable = MASK
        while True:
            gate, pin = netlist.driver[net]
            if gate == "port":
                return enable
            master, pins = netlist.cells[gate]
            if library[master].kind == "gate":
                if gate not in inferred:
                    enable &= values.get(pins.get("GATE"), 0) | values.get(pins.get("SCE"), 0)
                net = pins["CLK"]
            else:
                net = pins["A"]

    # Nets of the layout by their function, so that a copied cone stops
    # at logic that the layout already has; a net behind a buffer only
    # where no other carries the function
    reuse, rank = {}, {}
    if args.layout:
        layout = Netlist(args.layout, library)
        for net, value in simulate(layout, library, held).items():
            driver = layout.driver.get(net)
            if value in (None, 0, MASK) or driver is None or driver[0] == "port":
                continue
            cell = library[layout.cells[driver[0]][0]]
            buffered = int(cell.kind == "comb" and cell.function.get(driver[1]) == "A")
            if value not in reuse or buffered < rank[value]:
                reuse[value], rank[value] = net, buffered
    new_support = Support(new, library)
    old_support = Support(old, library)
    cones = Cones(new, library, registers_of(new, library), new_values, reuse,
                  (new_support, Support(layout, library)) if args.layout else None)
    rewired, added, removed, ports, boxes = [], [], [], [], []

    def clocking(base, register):
        """Clock class and, where the gate is new, the net that selects the data."""
        key = (register["root"], register["enable"])
        if key in clock_class:
            return class_of(clock_class, key), ""
        if len(register["inferred"]) != 1:
            raise SystemExit(f"cones: register {base} takes a clock that the layout lacks, behind "
                             f"{len(register['inferred'])} inferred gates")
        free = (register["root"], base_enable(register, new, new_values))
        if free not in clock_class:
            raise SystemExit(f"cones: register {base} takes a clock that the layout lacks")
        gate_pins = new.cells[register["inferred"][0]][1]
        return class_of(clock_class, free), cones.take(gate_pins["GATE"], register["name"])

    def resetting(base, register):
        if register["reset"] in reset_class:
            return f"class {class_of(reset_class, register['reset'])}"
        pins = new.cells[register["name"]][1]
        return cones.take(pins["RESET_B"], register["name"])

    # Units with a register whose next state changes; in these, a register
    # whose data reads other sources than in the release counts as changed
    changed_units = {base.rpartition(".")[0] for base, register in now.items()
                     if base not in was or was[base]["next"] != register["next"]}

    def same_sources(base, register):
        if base.rpartition(".")[0] not in changed_units:
            return True
        old_pins = old.cells[was[base]["name"]][1]
        new_pins = new.cells[register["name"]][1]
        return old_support.of(old_pins["D"]) == new_support.of(new_pins["D"])

    for base, register in sorted(now.items()):
        pins = new.cells[register["name"]][1]
        if base not in was:
            clock, select = clocking(base, register)
            added.append((base, register, clock, select, resetting(base, register), cones.take(pins["D"], register["name"])))
            continue
        before = was[base]
        if before["root"] != register["root"]:
            raise SystemExit(f"cones: register {base} changes its clock port; not handled")
        same_next = before["next"] == register["next"] and same_sources(base, register)
        same_reset = before["reset"] == register["reset"]
        if same_next and same_reset:
            continue
        if (before["next"] ^ register["next"]) == MASK:
            raise SystemExit(f"cones: register {base} holds the complement of its release value")
        reset = "" if same_reset else resetting(base, register)
        if same_next:
            rewired.append((base, before["name"], "", "", "", reset))
        elif before["enable"] == register["enable"]:
            rewired.append((base, before["name"], cones.take(pins["D"], register["name"]), "", "", reset))
        else:
            clock, select = clocking(base, register)
            rewired.append((base, before["name"], cones.take(pins["D"], register["name"]), clock, select, reset))
    for base, register in sorted(was.items()):
        if base not in now:
            removed.append((base, register["name"]))

    for port in new.outputs:
        if skipped(port):
            continue
        if old_values.get(port) != new_values.get(port):
            ports.append((port, cones.take(port, "")))

    # Inputs of macros and of the RTL's kit cells
    for name, (master, pins) in sorted(new.cells.items()):
        cell = library[master]
        if not (cell.kind == "macro" or is_kept(name, cell)):
            continue
        if name not in old.cells:
            raise SystemExit(f"cones: {name} is new; a patch that adds macros or kit cells is not handled")
        old_pins = old.cells[name][1]
        for pin, net in sorted(pins.items()):
            if cell.direction.get(re.sub(r"\[\d+\]$", "", pin)) != "input" or skipped(f"{name}/{pin}"):
                continue
            before, after = old_values.get(old_pins.get(pin)), new_values.get(net)
            if before is None and after is None:
                if trace_clock(old, library, old_values, old_pins[pin]) != trace_clock(new, library, new_values, net):
                    raise SystemExit(f"cones: the clock of {name}/{pin} changes; not handled")
                continue
            if before != after:
                boxes.append((name, pin, cones.take(net, "")))

    # --------------------------------------------------------------
    # The list
    # --------------------------------------------------------------
    with open(args.list, "w") as out:
        out.write(f"# {args.old} against {args.new}\n")
        for base, name, data, clock, select, reset in rewired:
            what = [word for word, flag in (("data", data), ("clock", clock), ("reset", reset)) if flag]
            out.write(f"changed   {base}  {' '.join(what) or 'clock gate only'}\n")
        for base, *_ in added:
            out.write(f"new       {base}\n")
        for base, name in removed:
            out.write(f"removed   {base}\n")
        for port, _ in ports:
            out.write(f"port      {port}\n")
        for name, pin, _ in boxes:
            out.write(f"pin       {name}/{pin}\n")
        out.write(f"# {len(rewired)} registers changed, {len(added)} new, {len(removed)} removed, "
                  f"{len(ports)} output ports and {len(boxes)} macro or kit cell pins changed, "
                  f"{len(cones.cells)} cells in the copied cones, {len(cones.reused)} nets of the layout taken\n")

    # --------------------------------------------------------------
    # The patch, as Tcl lists
    # --------------------------------------------------------------
    def reference(text):
        kind, _, rest = text.partition(" ")
        if kind == "new":
            return f"new {tcl_word(patch_name(rest, 'net_'))}"
        if kind == "box":
            name, pin = rest.rsplit(" ", 1)
            return f"box {tcl_word(name)} {pin}"
        return f"{kind} {tcl_word(rest)}"

    with open(args.patch, "w") as out:
        for variable, table, index in (("eco_clock_classes", clock_class, clock_index),
                                       ("eco_reset_classes", reset_class, reset_index)):
            out.write(f"set {variable} {{\n")
            for key, number in sorted(index.items(), key=lambda item: item[1]):
                members = " ".join(tcl_word(was[base]["name"]) for base in table[key])
                out.write(f"  {number} {{{members}}}\n")
            out.write("}\n")
        out.write("set eco_cells {\n")
        for name, master in sorted(cones.cells.items()):
            pins = new.cells[name][1]
            direction = library[master].direction
            connections = " ".join(
                f"{pin} {{{reference(cones.reference(net) if direction.get(pin) == 'output' else cones.pin_reference(name, net))}}}"
                for pin, net in sorted(pins.items()))
            out.write(f"  {{{tcl_word(patch_name(name, ''))} {master} {{{connections}}}}}\n")
        out.write("}\n")
        out.write("set eco_new_registers {\n")
        for base, register, clock, select, reset, data in added:
            q_net = new.cells[register["name"]][1].get("Q", "")
            out.write(f"  {{{tcl_word(register['name'])} {register['master']} {tcl_word(q_net)} "
                      f"{{{reference(data)}}} {clock} {{{reference(select) if select else ''}}} "
                      f"{{{reset if reset.startswith('class') else reference(reset)}}}}}\n")
        out.write("}\n")
        out.write("set eco_changed_registers {\n")
        for base, name, data, clock, select, reset in rewired:
            out.write(f"  {{{tcl_word(name)} {{{reference(data) if data else ''}}} {{{clock}}} "
                      f"{{{reference(select) if select else ''}}} "
                      f"{{{reset if reset.startswith('class') else (reference(reset) if reset else '')}}}}}\n")
        out.write("}\n")
        out.write("set eco_removed_registers {\n")
        for base, name in removed:
            out.write(f"  {tcl_word(name)}\n")
        out.write("}\n")
        out.write("set eco_ports {\n")
        for port, source in ports:
            out.write(f"  {{{tcl_word(port)} {{{reference(source)}}}}}\n")
        out.write("}\n")
        out.write("set eco_pins {\n")
        for name, pin, source in boxes:
            out.write(f"  {{{tcl_word(name)} {pin} {{{reference(source)}}}}}\n")
        out.write("}\n")

    summary = open(args.list).read().splitlines()[-1].lstrip("# ")
    print(summary)
    if args.same and (rewired or added or ports or boxes):
        print(f"cones: FAIL, {args.new} does not act as {args.old}: {summary}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
