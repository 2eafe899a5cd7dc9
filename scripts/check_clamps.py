#!/usr/bin/env python3
# ==============================================================
# check_clamps.py   Clamps on every net leaving PD_SW
# ==============================================================

import argparse
import glob
import os
import re
import sys
from collections import defaultdict

CLAMP_NAME = re.compile(r"^u_aon[./]u_iso_(\w+)[./]g_bit\[(\d+)\][./]g_(and|or)[./]u_iso$")
CLAMP_MASTER = {"sg13g2_and2_1": "and", "sg13g2_or2_1": "or"}
TABLE_NAME = re.compile(r"[./](u_tbl_\w+)[./]")
BUFFER_MASTER = re.compile(r"^sg13g2_(buf|inv|dlygate|dlyb|clkbuf|clkinv)")
SW_PREFIX = re.compile(r"^u_core[./]")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=\#])
""", re.VERBOSE)


class ParseError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# --------------------------------------------------------------
# Cell pins from LEF
# --------------------------------------------------------------
def read_lef_pins(paths):
    pins = {}
    macro = None
    pin = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    pins[macro][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    pins[macro][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    pins[macro][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None

    cells = {}
    for macro, macro_pins in pins.items():
        signal = {}
        widths = defaultdict(int)
        for name, info in macro_pins.items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            signal[name] = info["direction"]
            bus = re.match(r"^(\w+)\[(\d+)\]$", name)
            if bus:
                widths[bus.group(1)] = max(widths[bus.group(1)], int(bus.group(2)) + 1)
                signal.setdefault(bus.group(1), info["direction"])
        cells[macro] = {"pins": signal, "widths": dict(widths)}
    return cells


# --------------------------------------------------------------
# Flat gate-level netlist
# --------------------------------------------------------------
def statements(path):
    """Yields (line number, tokens) a statement at a time."""
    tokens = []
    first_line = None
    in_comment = False
    with open(path) as netlist:
        for number, line in enumerate(netlist, 1):
            text = line
            if in_comment:
                end = text.find("*/")
                if end < 0:
                    continue
                text = text[end + 2:]
                in_comment = False
            text = re.sub(r"/\*.*?\*/", " ", text)
            text = re.sub(r"\(\*.*?\*\)", " ", text)
            if "/*" in text:
                text, _ = text.split("/*", 1)
                in_comment = True
            if "//" in text:
                text = text.split("//", 1)[0]
            position = 0
            while position < len(text):
                match = TOKEN.match(text, position)
                if not match:
                    raise ParseError(f"line {number}: cannot read '{text[position:].strip()[:60]}'")
                position = match.end()
                kind = match.lastgroup
                if kind == "space":
                    continue
                value = match.group(kind)
                if first_line is None:
                    first_line = number
                if kind == "name" and value == "endmodule" and not tokens:
                    yield number, [(kind, value)]
                    first_line = None
                    continue
                tokens.append((kind, value))
                if value == ";" and kind == "punct":
                    yield first_line, tokens
                    tokens = []
                    first_line = None
    if tokens:
        raise ParseError(f"line {first_line}: statement without an end")


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.assigns = []
        self.order = []


def bits_of(name, buses):
    if name in buses:
        high, low = buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def parse_expression(tokens, buses, number):
    """Bit nets of an expression, most significant first. Constants read '1'b0' style."""
    if not tokens:
        return []
    kind, value = tokens[0]
    if value == "{":
        if tokens[-1][1] != "}":
            raise ParseError(f"line {number}: unclosed concatenation")
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token[1] in ("{",):
                depth += 1
            elif token[1] == "}":
                depth -= 1
            if token[1] == "," and depth == 0:
                bits += parse_expression(part, buses, number)
                part = []
            else:
                part.append(token)
        bits += parse_expression(part, buses, number)
        return bits
    if kind == "number":
        literal = re.match(r"^(\d+)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)$", value)
        if not literal:
            return ["const"]
        width = int(literal.group(1))
        return ["const"] * width
    if kind not in ("name", "escaped"):
        raise ParseError(f"line {number}: unexpected '{value}' in a connection")
    name = plain(value)
    rest = [t[1] for t in tokens[1:]]
    if not rest:
        return bits_of(name, buses)
    if len(rest) == 3 and rest[0] == "[" and rest[2] == "]" and rest[1].isdigit():
        return [f"{name}[{rest[1]}]"]
    if len(rest) == 5 and rest[0] == "[" and rest[2] == ":" and rest[4] == "]":
        high, low = int(rest[1]), int(rest[3])
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    raise ParseError(f"line {number}: cannot read the connection '{value} {' '.join(rest)}'")


def parse_netlist(path, top_name):
    netlist = Netlist()
    modules = []
    current = None
    for number, tokens in statements(path):
        words = [t[1] for t in tokens]
        head = words[0]
        if head == "module":
            current = plain(words[1])
            modules.append(current)
            continue
        if head == "endmodule":
            current = None
            continue
        if current is None:
            raise ParseError(f"line {number}: '{' '.join(words[:4])}' outside a module")
        if current != top_name:
            raise ParseError(f"line {number}: module {current} besides the top {top_name}; a flat netlist is expected")
        netlist.top = current

        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            rest = words[1:-1]
            bus = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    raise ParseError(f"line {number}: cannot read the range of '{' '.join(words)}'")
                bus = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            names = [plain(n) for n in rest if n != ","]
            for name in names:
                if bus:
                    netlist.buses[name] = bus
                if head in ("input", "output", "inout"):
                    netlist.ports[name] = head
            continue

        if head == "assign":
            if "=" not in words:
                raise ParseError(f"line {number}: assign without '='")
            split = words.index("=")
            left = parse_expression(tokens[1:split], netlist.buses, number)
            right = parse_expression(tokens[split + 1:-1], netlist.buses, number)
            if len(left) != len(right):
                raise ParseError(f"line {number}: assign of {len(right)} bits to {len(left)}")
            netlist.assigns += list(zip(left, right))
            continue

        # Cell instance: MASTER NAME ( .PIN(expr), ... ) ;
        if len(tokens) < 5 or tokens[0][0] != "name" or tokens[1][0] not in ("name", "escaped") \
                or words[2] != "(" or words[-2] != ")":
            raise ParseError(f"line {number}: cannot read '{' '.join(words[:6])}'")
        master = head
        name = plain(words[1])
        if name in netlist.instances:
            raise ParseError(f"line {number}: instance {name} given twice")
        connections = {}
        body = tokens[3:-2]
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or position + 2 >= len(body) or body[position + 2][1] != "(":
                raise ParseError(f"line {number}: instance {name} has a connection that is not by name")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                value = body[end][1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
                if end >= len(body):
                    raise ParseError(f"line {number}: unclosed pin {pin} of {name}")
            connections[pin] = parse_expression(body[position + 3:end], netlist.buses, number)
            position = end + 1
        netlist.instances[name] = (master, connections)
        netlist.order.append(name)

    if top_name not in modules:
        raise ParseError(f"module {top_name} not found")
    return netlist


# --------------------------------------------------------------
# DEF: supply connections and regions
# --------------------------------------------------------------
def def_statements(path, wanted):
    """Yields (section, line number, text) for each '- ... ;' record of the wanted sections."""
    section = None
    record = []
    first = 0
    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words and words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                if record:
                    raise ParseError(f"DEF line {first}: record without an end")
                section = None
                continue
            if not stripped:
                continue
            if not record:
                if not stripped.startswith("-"):
                    raise ParseError(f"DEF line {number}: cannot read '{stripped[:60]}'")
                first = number
            record.append(stripped)
            if stripped.endswith(";"):
                yield section, first, " ".join(record)
                record = []
    if section is not None:
        raise ParseError(f"DEF section {section} has no end")


def read_def_domains(path):
    components = {}
    supply = {}
    group_of = {}
    component_region = {}
    group_region = {}
    regions = set()
    wildcard = False
    for section, number, text in def_statements(path, ("COMPONENTS", "SPECIALNETS", "GROUPS", "REGIONS")):
        words = text.replace(";", " ").split()
        if section == "COMPONENTS":
            name = plain(words[1])
            components[name] = words[2]
            if "REGION" in words:
                component_region[name] = words[words.index("REGION") + 1]
        elif section == "SPECIALNETS":
            net = plain(words[1])
            head = text.split(" + ")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                if instance == "*":
                    wildcard = True
                    continue
                if instance == "PIN":
                    continue
                if net in ("VDD", "VDD_SW"):
                    instance = plain(instance)
                    if supply.get(instance, net) != net:
                        raise ParseError(f"DEF line {number}: {instance} is on both VDD and VDD_SW")
                    supply[instance] = net
        elif section == "REGIONS":
            regions.add(plain(words[1]))
        elif section == "GROUPS":
            group = plain(words[1])
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(plain(word))
            if "REGION" in words:
                group_region[group] = words[words.index("REGION") + 1]
            for member in members:
                group_of[member] = group
    if not components:
        raise ParseError(f"DEF {path} has no components")

    domains = {}
    by_supply = 0
    by_region = 0
    for name in components:
        if name in supply:
            domains[name] = "SW" if supply[name] == "VDD_SW" else "AON"
            by_supply += 1
            continue
        region = component_region.get(name)
        if region is None and name in group_of:
            region = group_region.get(group_of[name], group_of[name])
        if region is not None:
            domains[name] = "AON" if "AON" in region.upper() else "SW"
            by_region += 1
        elif "PD_AON" in regions and not supply:
            # The flow puts every cell outside PD_AON on VDD_SW
            domains[name] = "SW"
            by_region += 1
    if not supply and "PD_AON" not in regions:
        raise ParseError(f"DEF {path} has neither supply connections nor a PD_AON region")
    source = f"{by_supply} cells by supply connection, {by_region} by region"
    if wildcard and not supply:
        source += " (supply nets are wildcard-connected only)"
    return components, domains, source


# --------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------
class Nets:
    def __init__(self):
        self.parent = {}

    def find(self, net):
        root = self.parent.setdefault(net, net)
        while root != self.parent[root]:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        a, b = self.find(first), self.find(second)
        if a != b:
            self.parent[b] = a


def build_connectivity(netlist, cells, problems):
    nets = Nets()
    for left, right in netlist.assigns:
        if left != "const" and right != "const":
            nets.join(left, right)

    drivers = defaultdict(list)
    loads = defaultdict(list)
    for port, direction in netlist.ports.items():
        for bit in bits_of(port, netlist.buses):
            root = nets.find(bit)
            if direction == "input":
                drivers[root].append(("port", bit))
            else:
                loads[root].append(("port", bit))

    for name in netlist.order:
        master, connections = netlist.instances[name]
        if master not in cells:
            problems.append(f"unknown cell {master} of {name}")
            continue
        pins = cells[master]["pins"]
        widths = cells[master]["widths"]
        for pin, bits in connections.items():
            if pin not in pins:
                problems.append(f"{name} ({master}) has no pin {pin}")
                continue
            width = widths.get(pin, 0)
            if width:
                if len(bits) != width:
                    problems.append(f"{name}.{pin} has {len(bits)} bits, {width} expected")
                    continue
                pin_bits = [f"{pin}[{i}]" for i in range(width - 1, -1, -1)]
            else:
                if len(bits) > 1:
                    problems.append(f"{name}.{pin} has {len(bits)} bits, 1 expected")
                    continue
                pin_bits = [pin]
            direction = pins[pin]
            for pin_bit, bit in zip(pin_bits, bits):
                if bit == "const":
                    continue
                root = nets.find(bit)
                if direction == "OUTPUT":
                    drivers[root].append((name, pin_bit))
                elif direction == "INPUT":
                    loads[root].append((name, pin_bit))
                else:
                    drivers[root].append((name, pin_bit))
                    loads[root].append((name, pin_bit))
    return nets, drivers, loads


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
def find_clamps(netlist, problems):
    clamps = {}
    for name, (master, connections) in netlist.instances.items():
        match = CLAMP_NAME.match(name)
        if not match:
            if master in CLAMP_MASTER and "u_iso" in name and name.startswith("u_aon"):
                problems.append(f"{name} ({master}) looks like a clamp but does not follow the clamp naming")
            continue
        kind = CLAMP_MASTER.get(master)
        if kind is None:
            problems.append(f"clamp {name} is a {master}, not an and2 or or2 cell of the kit")
            continue
        if kind != match.group(3):
            problems.append(f"clamp {name} is a {master} in a g_{match.group(3)} branch")
        for pin in ("A", "B", "X"):
            if len(connections.get(pin, [])) != 1 or connections[pin][0] == "const":
                problems.append(f"clamp {name} pin {pin} is not connected to a net")
        clamps[name] = {"kind": kind, "group": match.group(1), "bit": int(match.group(2))}
    return clamps


def trace_enable(net, nets, drivers, netlist, domain_of):
    """Root of a clamp enable through buffers and inverters, with its inversion count."""
    inverted = 0
    for _ in range(64):
        source = drivers.get(net, [])
        if len(source) != 1 or source[0][0] == "port":
            return net, inverted, source
        name, _pin = source[0]
        master, connections = netlist.instances[name]
        if not BUFFER_MASTER.match(master) or domain_of(name) != "AON":
            return net, inverted, source
        if "inv" in master:
            inverted ^= 1
        net = nets.find(connections["A"][0])
    return net, inverted, drivers.get(net, [])


def describe_load(load, netlist, domain_of):
    name, pin = load
    if name == "port":
        return f"output port {pin}"
    master = netlist.instances[name][0]
    table = TABLE_NAME.search(name + ".")
    if master.startswith("RM_IHPSG13") and table:
        return f"table SRAM {table.group(1)} pin {pin} ({name})"
    return f"PD_{domain_of(name)} cell {name} ({master}) pin {pin}"


def main():
    parser = argparse.ArgumentParser(description="Checks the PD_SW clamps of a flat netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", help="DEF of the layout, for the domain of each cell")
    parser.add_argument("--top", default="medano_xcd")
    parser.add_argument("--lef", action="append", help="LEF with the cells' pins (default: the kit's)")
    parser.add_argument("--max-lines", type=int, default=200, help="violations printed at most")
    args = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = args.lef or ([os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
                        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef"))))
    for path in [args.netlist] + lefs + ([args.layout] if args.layout else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check_clamps: FAIL, input {path} is missing or empty")
            return 2

    try:
        cells = read_lef_pins(lefs)
        netlist = parse_netlist(args.netlist, args.top)
        layout = read_def_domains(args.layout) if args.layout else None
    except ParseError as error:
        print(f"check_clamps: FAIL, unparsed input: {error}")
        return 2

    if not netlist.instances:
        print(f"check_clamps: FAIL, netlist {args.netlist} holds no cells")
        return 2

    problems = []
    if layout:
        components, domains, source = layout
        missing = [name for name in netlist.instances if name not in domains]
        for name in missing[:20]:
            problems.append(f"{name} has no domain in the DEF")
        if len(missing) > 20:
            problems.append(f"{len(missing) - 20} more cells have no domain in the DEF")
        domain_source = f"DEF {args.layout}: {source}"

        def domain_of(name):
            return domains.get(name, "SW" if SW_PREFIX.match(name) else "AON")
    else:
        domain_source = "instance names (u_core/ is PD_SW), no DEF given"

        def domain_of(name):
            return "SW" if SW_PREFIX.match(name) else "AON"

    nets, drivers, loads = build_connectivity(netlist, cells, problems)
    clamps = find_clamps(netlist, problems)

    sw_cells = sum(1 for name in netlist.instances if domain_of(name) == "SW")
    aon_cells = len(netlist.instances) - sw_cells
    if not sw_cells:
        problems.append("no PD_SW cells found")
    if not clamps:
        problems.append("no clamps found")

    violations = []

    # Clamp pins
    clamp_data_nets = set()
    enables = defaultdict(set)
    for name, clamp in sorted(clamps.items()):
        master, connections = netlist.instances[name]
        if domain_of(name) != "AON":
            violations.append(f"clamp {name} is in PD_SW")
        data = nets.find(connections["A"][0])
        output = nets.find(connections["X"][0])
        enable = nets.find(connections["B"][0])
        clamp_data_nets.add(data)

        for load in loads.get(output, []):
            if load[0] != "port" and domain_of(load[0]) == "SW":
                master_of_load = netlist.instances[load[0]][0]
                what = "buffer" if BUFFER_MASTER.match(master_of_load) else "cell"
                violations.append(f"clamp {name} output is loaded by PD_SW {what} {load[0]} ({master_of_load})")
        for driver in drivers.get(output, []):
            if driver != (name, "X"):
                violations.append(f"clamp {name} output has a second driver {driver[0]} {driver[1]}")

        root, inverted, source = trace_enable(enable, nets, drivers, netlist, domain_of)
        polarity = inverted ^ (1 if clamp["kind"] == "and" else 0)
        enables[(root, polarity)].add(name)
        if len(source) != 1:
            violations.append(f"clamp {name} enable net {root} has {len(source)} drivers")
        elif source[0][0] == "port":
            violations.append(f"clamp {name} enable comes from port {source[0][1]}")
        elif domain_of(source[0][0]) != "AON":
            violations.append(f"clamp {name} enable is driven by PD_SW cell {source[0][0]}")

    # One enable for every clamp, of the same polarity
    if len(enables) > 1:
        ranked = sorted(enables.items(), key=lambda item: -len(item[1]))
        (root, polarity), members = ranked[0]
        for (other_root, other_polarity), others in ranked[1:]:
            for name in sorted(others):
                why = "the inverse" if other_root == root else f"net {other_root}"
                violations.append(f"clamp {name} takes {why} as its enable, "
                                  f"{len(members)} clamps take net {root}")

    # Every net leaving PD_SW
    crossing_nets = 0
    clamped_nets = 0
    for net, net_drivers in drivers.items():
        sw_drivers = [d for d in net_drivers if d[0] != "port" and domain_of(d[0]) == "SW"]
        if not sw_drivers:
            continue
        driver = sw_drivers[0]
        outside = []
        for load in loads.get(net, []):
            if load[0] == "port":
                outside.append(load)
            elif domain_of(load[0]) == "AON":
                if load[0] in clamps and load[1] == "A":
                    continue
                outside.append(load)
        if net in clamp_data_nets:
            clamped_nets += 1
        if not outside and net not in clamp_data_nets:
            continue
        crossing_nets += 1
        for load in outside:
            violations.append(f"net {net} from PD_SW cell {driver[0]} ({driver[1]}) reaches "
                              f"{describe_load(load, netlist, domain_of)} without a clamp")
        if len(net_drivers) > 1:
            names = ", ".join(f"{d[0]} {d[1]}" for d in net_drivers)
            violations.append(f"net {net} leaving PD_SW has several drivers: {names}")

    # Clamp data inputs from outside PD_SW
    aon_fed = 0
    for name in clamps:
        data = nets.find(netlist.instances[name][1]["A"][0])
        source = drivers.get(data, [])
        if not any(d[0] != "port" and domain_of(d[0]) == "SW" for d in source):
            aon_fed += 1

    # Summary
    groups = defaultdict(lambda: [0, 0])
    for clamp in clamps.values():
        groups[clamp["group"]][0 if clamp["kind"] == "and" else 1] += 1
    print(f"check_clamps: netlist {args.netlist}, top {netlist.top}")
    print(f"check_clamps: domains from {domain_source}")
    print(f"check_clamps: {len(netlist.instances)} cells, {sw_cells} in PD_SW, {aon_cells} in PD_AON")
    print(f"check_clamps: {len(clamps)} clamps in {len(groups)} groups, "
          f"{sum(g[0] for g in groups.values())} to 0 (and2), {sum(g[1] for g in groups.values())} to 1 (or2)")
    for group in sorted(groups):
        print(f"  {group:16} {groups[group][0] + groups[group][1]:4d}  {'to 1' if groups[group][1] else 'to 0'}")
    print(f"check_clamps: {crossing_nets} nets leave PD_SW, {clamped_nets} of them into a clamp; "
          f"{aon_fed} clamps take data from outside PD_SW")
    if enables:
        root, polarity = max(enables, key=lambda key: len(enables[key]))
        print(f"check_clamps: clamp enable {root}")

    for problem in problems:
        print(f"ERROR {problem}")
    for violation in violations[:args.max_lines]:
        print(f"VIOLATION {violation}")
    if len(violations) > args.max_lines:
        print(f"VIOLATION ... {len(violations) - args.max_lines} more")

    if problems or violations:
        print(f"check_clamps: FAIL, {len(violations)} violations, {len(problems)} errors")
        return 1
    print("check_clamps: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
