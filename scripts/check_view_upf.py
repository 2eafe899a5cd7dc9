#!/usr/bin/env python3
# ==============================================================
# check_view_upf.py   UPF view against the netlist view and DEF
# ==============================================================
"""Usage: check_view_upf.py BLOCK.upf BLOCK.v [--def BLOCK.def]

Exits 1 on any failure, an unread statement or a missing file included.
"""
import argparse
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clamps  # noqa: E402

TOP = "medano_xcd"
SHOWN = 10

# --------------------------------------------------------------
# Design facts (interface specification, section 1; notes for chip
# integration, section 4)
# --------------------------------------------------------------
ALWAYS_ON = "PD_AON"
SWITCHED = "PD_SW"
SWITCHED_ELEMENTS = ["u_core"]
PRIMARY_NETS = {ALWAYS_ON: ("VDD", "VSS"), SWITCHED: ("VDD_SW", "VSS")}
NET_DOMAINS = {"VDD": {ALWAYS_ON}, "VDD_SW": {SWITCHED}, "VSS": {ALWAYS_ON, SWITCHED}}
SUPPLY_VOLTS = 1.2
GROUND_VOLTS = 0.0

ISOLATION_SIGNAL = "u_aon/iso_en"
ISOLATION_SENSE = "high"
ISOLATION_LOCATIONS = (None, "parent", "fanout")
CLAMP_VALUES = {"and": "0", "or": "1"}

# The one clamp group named otherwise than its PD_SW port
PORT_GROUPS = {"qin_wdata": "qin_data"}

# --------------------------------------------------------------
# Commands read, with their options
# --------------------------------------------------------------
FLAG, VALUE, REPEAT = "flag", "value", "repeat"
BARE_WORD = re.compile(r"\S+")

COMMANDS = {
    "upf_version": ({}, ()),
    "create_power_domain": ({"-elements": VALUE, "-include_scope": FLAG}, ()),
    "create_supply_port": ({"-domain": VALUE, "-direction": VALUE}, ()),
    "create_supply_net": ({"-domain": VALUE, "-reuse": FLAG}, ()),
    "connect_supply_net": ({"-ports": VALUE}, ("-ports",)),
    "set_domain_supply_net": ({"-primary_power_net": VALUE, "-primary_ground_net": VALUE},
                              ("-primary_power_net", "-primary_ground_net")),
    "add_port_state": ({"-state": REPEAT}, ("-state",)),
    "create_pst": ({"-supplies": VALUE}, ("-supplies",)),
    "add_pst_state": ({"-pst": VALUE, "-state": VALUE}, ("-pst", "-state")),
    "set_isolation": ({"-domain": VALUE, "-elements": VALUE, "-applies_to": VALUE, "-clamp_value": VALUE,
                       "-isolation_signal": VALUE, "-isolation_sense": VALUE, "-location": VALUE,
                       "-isolation_power_net": VALUE, "-isolation_ground_net": VALUE, "-no_isolation": FLAG},
                      ("-domain",)),
    "set_isolation_control": ({"-domain": VALUE, "-isolation_signal": VALUE, "-isolation_sense": VALUE,
                               "-location": VALUE}, ("-domain", "-isolation_signal")),
    "create_power_switch": ({"-domain": VALUE, "-output_supply_port": VALUE, "-input_supply_port": REPEAT,
                             "-control_port": REPEAT, "-ack_port": REPEAT, "-on_state": REPEAT,
                             "-off_state": REPEAT}, ("-domain",)),
    "set_level_shifter": ({"-domain": VALUE, "-elements": VALUE, "-applies_to": VALUE, "-rule": VALUE,
                           "-location": VALUE, "-threshold": VALUE, "-no_shift": FLAG}, ("-domain",)),
}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL    {message}")


def ok(message):
    print(f"ok      {message}")


def note(message):
    print(f"note    {message}")


class Unread(Exception):
    pass


# --------------------------------------------------------------
# Tcl words
# --------------------------------------------------------------
def split_words(text):
    """Words of one command or list, braces and quotes taken off."""
    words = []
    position = 0
    while position < len(text):
        char = text[position]
        if char.isspace():
            position += 1
            continue
        if char == "{":
            depth = 0
            start = position
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == "{":
                    depth += 1
                elif text[position] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise Unread("unclosed brace")
            words.append(text[start + 1:position])
            position += 1
            if position < len(text) and not text[position].isspace():
                raise Unread(f"characters after a closing brace: '{text[position:position + 20]}'")
            continue
        if char == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise Unread("unclosed quote")
            word = text[position + 1:end]
            position = end + 1
        else:
            match = BARE_WORD.match(text, position)
            word = match.group(0)
            position = match.end()
        if re.search(r"[\[\]$\\{}]", word):
            raise Unread(f"substitution or stray bracket in '{word}'")
        words.append(word)
    return words


def commands(path):
    """(line number, words) of each command; Unread lines as (line number, error)."""
    lines = open(path).read().split("\n")
    number = 0
    while number < len(lines):
        first = number + 1
        text = lines[number]
        number += 1
        if text.strip().startswith("#"):
            continue
        while (text.count("{") > text.count("}") or text.endswith("\\")) and number < len(lines):
            text = (text[:-1] if text.endswith("\\") else text) + " " + lines[number]
            number += 1
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            continue
        for part in split_commands(stripped):
            try:
                words = split_words(part)
            except Unread as error:
                yield first, error
                continue
            if words:
                yield first, words


def split_commands(text):
    parts = []
    depth = 0
    start = 0
    for position, char in enumerate(text):
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == ";" and depth == 0:
            parts.append(text[start:position])
            start = position + 1
    parts.append(text[start:])
    return [part for part in parts if part.strip() and not part.strip().startswith("#")]


def parse_command(words):
    name = words[0]
    if name not in COMMANDS:
        raise Unread(f"command {name} is not read by this check")
    options, required = COMMANDS[name]
    given = {}
    positional = []
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and not re.match(r"^-\d", word):
            kind = options.get(word)
            if kind is None:
                raise Unread(f"{name} has no option {word} that this check reads")
            if kind == FLAG:
                given[word] = True
                index += 1
                continue
            if index + 1 >= len(words):
                raise Unread(f"{name} {word} has no value")
            value = words[index + 1]
            if kind == REPEAT:
                given.setdefault(word, []).append(value)
            elif word in given:
                raise Unread(f"{name} gives {word} twice")
            else:
                given[word] = value
            index += 2
            continue
        positional.append(word)
        index += 1
    if len(positional) != 1:
        raise Unread(f"{name} takes one name, not {len(positional)} ({' '.join(positional) or 'none'})")
    missing = [option for option in required if option not in given]
    if missing:
        raise Unread(f"{name} {positional[0]} lacks {', '.join(missing)}")
    return name, positional[0], given


# --------------------------------------------------------------
# Power intent
# --------------------------------------------------------------
class Intent:
    def __init__(self):
        self.version = []
        self.domains = {}
        self.ports = {}
        self.nets = {}
        self.connections = defaultdict(set)
        self.primary = {}
        self.states = defaultdict(dict)
        self.tables = {}
        self.strategies = {}
        self.switches = []
        self.shifters = []
        self.statements = 0


def supply_value(items):
    values = items[1:]
    if len(values) == 1 and values[0].lower() == "off":
        return "off"
    try:
        numbers = [float(value) for value in values]
    except ValueError:
        raise Unread(f"supply state {' '.join(items)} is neither off nor a voltage")
    if len(numbers) not in (1, 3):
        raise Unread(f"supply state {' '.join(items)} has {len(numbers)} voltages, 1 or 3 expected")
    return numbers[len(numbers) // 2]


def read_intent(path):
    intent = Intent()
    for line, words in commands(path):
        if isinstance(words, Unread):
            fail(f"line {line}: unread statement, {words}")
            continue
        try:
            name, target, given = parse_command(words)
            apply_command(intent, line, name, target, given)
        except Unread as error:
            fail(f"line {line}: unread statement, {error}")
            continue
        intent.statements += 1
    return intent


def apply_command(intent, line, name, target, given):
    if name == "upf_version":
        intent.version.append(target)

    elif name == "create_power_domain":
        if target in intent.domains:
            raise Unread(f"power domain {target} created twice")
        intent.domains[target] = {"elements": split_words(given.get("-elements", "")),
                                  "scope": given.get("-include_scope", False), "line": line}

    elif name == "create_supply_port":
        if target in intent.ports:
            raise Unread(f"supply port {target} created twice")
        if "-domain" in given and given["-domain"] not in intent.domains:
            raise Unread(f"supply port {target} in domain {given['-domain']}, which is not created")
        intent.ports[target] = {"direction": given.get("-direction", "in"), "domain": given.get("-domain")}

    elif name == "create_supply_net":
        domain = given.get("-domain")
        if domain is not None and domain not in intent.domains:
            raise Unread(f"supply net {target} in domain {domain}, which is not created")
        if target in intent.nets and not given.get("-reuse"):
            raise Unread(f"supply net {target} created twice without -reuse")
        if target not in intent.nets and given.get("-reuse"):
            raise Unread(f"supply net {target} reused before it is created")
        intent.nets.setdefault(target, set())
        if domain:
            intent.nets[target].add(domain)

    elif name == "connect_supply_net":
        if target not in intent.nets:
            raise Unread(f"supply net {target} is not created")
        for port in split_words(given["-ports"]):
            if port not in intent.ports:
                raise Unread(f"supply port {port} is not created")
            intent.connections[port].add(target)

    elif name == "set_domain_supply_net":
        if target not in intent.domains:
            raise Unread(f"power domain {target} is not created")
        intent.primary[target] = (given["-primary_power_net"], given["-primary_ground_net"])

    elif name == "add_port_state":
        if target not in intent.ports:
            raise Unread(f"supply port {target} is not created")
        for state in given["-state"]:
            items = split_words(state)
            if len(items) < 2:
                raise Unread(f"state {{{state}}} of {target} has no value")
            intent.states[target][items[0]] = supply_value(items)

    elif name == "create_pst":
        intent.tables[target] = {"supplies": split_words(given["-supplies"]), "states": {}}

    elif name == "add_pst_state":
        table = intent.tables.get(given["-pst"])
        if table is None:
            raise Unread(f"power state table {given['-pst']} is not created")
        if target in table["states"]:
            raise Unread(f"state {target} given twice in {given['-pst']}")
        table["states"][target] = split_words(given["-state"])

    elif name == "set_isolation":
        if target in intent.strategies:
            raise Unread(f"isolation strategy {target} given twice")
        strategy = {"domain": given["-domain"], "elements": split_words(given.get("-elements", "")),
                    "applies_to": given.get("-applies_to", "both"), "clamp": given.get("-clamp_value"),
                    "signal": given.get("-isolation_signal"), "sense": given.get("-isolation_sense", "high"),
                    "location": given.get("-location"), "power": given.get("-isolation_power_net"),
                    "ground": given.get("-isolation_ground_net"), "none": given.get("-no_isolation", False),
                    "line": line}
        intent.strategies[target] = strategy

    elif name == "set_isolation_control":
        strategy = intent.strategies.get(target)
        if strategy is None or strategy["domain"] != given["-domain"]:
            raise Unread(f"isolation control of {target} in {given['-domain']} before or without its strategy")
        strategy["signal"] = given["-isolation_signal"]
        strategy["sense"] = given.get("-isolation_sense", "high")
        strategy["location"] = given.get("-location", strategy["location"])

    elif name == "create_power_switch":
        intent.switches.append((line, target, given["-domain"]))

    elif name == "set_level_shifter":
        intent.shifters.append((line, target, given["-domain"], given.get("-no_shift", False)))


def check_domains(intent):
    before = len(failures)
    names = set(intent.domains)
    if names != {ALWAYS_ON, SWITCHED}:
        fail(f"power domains {sorted(names)}, where the block has {ALWAYS_ON} and {SWITCHED}")
    always_on = intent.domains.get(ALWAYS_ON)
    if always_on and (not always_on["scope"] or always_on["elements"]):
        fail(f"{ALWAYS_ON} is not the top scope alone (-include_scope {always_on['scope']}, "
             f"elements {always_on['elements']})")
    switched = intent.domains.get(SWITCHED)
    if switched and (switched["scope"] or switched["elements"] != SWITCHED_ELEMENTS):
        fail(f"{SWITCHED} has elements {switched['elements']}, where the block has {SWITCHED_ELEMENTS}")
    scoped = [name for name, domain in intent.domains.items() if domain["scope"]]
    if len(scoped) > 1:
        fail(f"the top scope is in several domains: {scoped}")
    owners = defaultdict(list)
    for name, domain in intent.domains.items():
        for element in domain["elements"]:
            owners[element].append(name)
    for element, domains in owners.items():
        if len(domains) > 1:
            fail(f"element {element} is in several domains: {domains}")
    if len(failures) == before:
        ok(f"domains: {ALWAYS_ON} the top scope, {SWITCHED} the elements {' '.join(SWITCHED_ELEMENTS)}")


def check_supplies(intent):
    before = len(failures)
    if set(intent.ports) != set(NET_DOMAINS):
        fail(f"supply ports {sorted(intent.ports)}, where the block has {sorted(NET_DOMAINS)}")
    for port, info in intent.ports.items():
        if info["direction"] != "in":
            fail(f"supply port {port} is of direction {info['direction']}, not in")
    if set(intent.nets) != set(NET_DOMAINS):
        fail(f"supply nets {sorted(intent.nets)}, where the block has {sorted(NET_DOMAINS)}")
    for net, domains in sorted(NET_DOMAINS.items()):
        if net in intent.nets and intent.nets[net] != domains:
            fail(f"supply net {net} is in {sorted(intent.nets[net])}, not in {sorted(domains)}")
        if net in intent.ports and intent.connections.get(net) != {net}:
            fail(f"supply port {net} is connected to {sorted(intent.connections.get(net, []))}, not to net {net}")
    for domain, nets in sorted(PRIMARY_NETS.items()):
        given = intent.primary.get(domain)
        if domain in intent.domains and given != nets:
            fail(f"{domain} has primary power and ground {given}, where the block has {nets}")
        for net in nets:
            if domain in intent.domains and domain not in intent.nets.get(net, ()):
                fail(f"primary net {net} of {domain} is not available in {domain}")
    for line, name, domain in intent.switches:
        fail(f"line {line}: power switch {name} in {domain}; VDD_SW is switched off the block "
             f"and the kit has no switch cell")
    if "VDD_SW" in intent.ports and not intent.switches:
        ok("VDD_SW is a supply port of the block, switched off the block (no power switch)")
    for line, name, domain, no_shift in intent.shifters:
        if not no_shift:
            fail(f"line {line}: level shifter {name} in {domain}; both supplies are {SUPPLY_VOLTS} V")
    if len(failures) == before:
        ok("supplies: ports and nets VDD (PD_AON), VDD_SW (PD_SW) and VSS (both), each net on its port, "
           "primary nets as the block has them, no level shifter")


def check_states(intent):
    before = len(failures)
    on = {}
    off = {}
    for port in NET_DOMAINS:
        states = intent.states.get(port, {})
        on[port] = {name for name, value in states.items() if value != "off"}
        off[port] = {name for name, value in states.items() if value == "off"}
        wrong = {name: value for name, value in states.items()
                 if value != "off" and abs(value - (GROUND_VOLTS if port == "VSS" else SUPPLY_VOLTS)) > 1e-6}
        if not states:
            fail(f"supply port {port} has no state")
        if wrong:
            fail(f"supply port {port} has states {wrong}, where it is at "
                 f"{GROUND_VOLTS if port == 'VSS' else SUPPLY_VOLTS} V")
    for port in ("VDD", "VSS"):
        if off[port]:
            fail(f"supply port {port} has an off state {sorted(off[port])}; only VDD_SW is switched")
    if not on["VDD_SW"] or not off["VDD_SW"]:
        fail(f"VDD_SW has on states {sorted(on['VDD_SW'])} and off states {sorted(off['VDD_SW'])}, "
             f"where it is switched between {SUPPLY_VOLTS} V and off")
    for port in intent.states:
        if port not in NET_DOMAINS:
            fail(f"states given for {port}, which is no supply of the block")

    if len(intent.tables) != 1:
        fail(f"{len(intent.tables)} power state tables, where one is expected")
    for table_name, table in intent.tables.items():
        supplies = table["supplies"]
        if sorted(supplies) != sorted(NET_DOMAINS):
            fail(f"power state table {table_name} is over {supplies}, not over {sorted(NET_DOMAINS)}")
            continue
        seen = {}
        for state_name, values in table["states"].items():
            if len(values) != len(supplies):
                fail(f"state {state_name} of {table_name} has {len(values)} values for {len(supplies)} supplies")
                continue
            given = dict(zip(supplies, values))
            unknown = [f"{port} {value}" for port, value in given.items()
                       if value not in intent.states.get(port, {})]
            if unknown:
                fail(f"state {state_name} of {table_name} names states no port has: {unknown}")
                continue
            if given["VDD"] not in on["VDD"] or given["VSS"] not in on["VSS"]:
                fail(f"state {state_name} of {table_name} has VDD {given['VDD']} and VSS {given['VSS']}")
            switched = "on" if given["VDD_SW"] in on["VDD_SW"] else "off"
            if switched in seen:
                fail(f"states {seen[switched]} and {state_name} of {table_name} both have VDD_SW {switched}")
            seen[switched] = state_name
        for wanted in ("on", "off"):
            if wanted not in seen:
                fail(f"power state table {table_name} has no state with VDD_SW {wanted}")
        if len(failures) == before:
            ok(f"states: VDD on at {SUPPLY_VOLTS} V, VDD_SW on at {SUPPLY_VOLTS} V or off, VSS at 0 V; "
               f"table {table_name} has VDD_SW on ({seen['on']}) and off ({seen['off']})")


def check_strategies(intent):
    before = len(failures)
    wide = [name for name, strategy in intent.strategies.items() if not strategy["elements"]]
    if len(wide) > 1:
        fail(f"several isolation strategies over the whole of {SWITCHED}: {wide}")
    for name, strategy in sorted(intent.strategies.items()):
        where = f"isolation strategy {name} (line {strategy['line']})"
        if strategy["domain"] != SWITCHED:
            fail(f"{where} is in {strategy['domain']}; only {SWITCHED} is switched")
        if strategy["applies_to"] != "outputs":
            fail(f"{where} applies to {strategy['applies_to']}; the clamps are on {SWITCHED}'s outputs only")
        if strategy["none"]:
            continue
        if strategy["clamp"] not in CLAMP_VALUES.values():
            fail(f"{where} clamps to {strategy['clamp']}, where the clamp cells give 0 or 1")
        signal = (strategy["signal"] or "").replace(".", "/")
        if signal != ISOLATION_SIGNAL:
            fail(f"{where} has isolation signal {strategy['signal']}, where the clamps take {ISOLATION_SIGNAL}")
        if strategy["sense"] != ISOLATION_SENSE:
            fail(f"{where} has sense {strategy['sense']}, where {ISOLATION_SIGNAL} high closes the clamps")
        if strategy["location"] not in ISOLATION_LOCATIONS:
            fail(f"{where} has location {strategy['location']}, where the clamps lie in {ALWAYS_ON}")
        supplies = (strategy["power"] or "VDD", strategy["ground"] or "VSS")
        if supplies != PRIMARY_NETS[ALWAYS_ON]:
            fail(f"{where} has isolation supplies {supplies}, where the clamps are on {PRIMARY_NETS[ALWAYS_ON]}")
    if intent.strategies and len(failures) == before:
        ok(f"isolation strategies {sorted(intent.strategies)}: {SWITCHED} outputs, "
           f"signal {ISOLATION_SIGNAL} active {ISOLATION_SENSE}, clamps in {ALWAYS_ON}")


# --------------------------------------------------------------
# Netlist and layout
# --------------------------------------------------------------
def read_cells():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] \
        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    for path in lefs:
        if not os.path.isfile(path):
            raise check_clamps.ParseError(f"kit LEF {path} is missing")
    return check_clamps.read_lef_pins(lefs)


def element_of(name, elements):
    for element in elements:
        if name == element or name.startswith(element + ".") or name.startswith(element + "/"):
            return element
    return None


def name_group(name):
    return re.sub(r"\d+", "N", re.split(r"[./]", name)[0])


def check_elements(intent, netlist):
    """Domain of each cell from the UPF's elements. The netlist view is
    flat, so an element is taken as the prefix of its cells' names."""
    elements = {element: domain for domain, info in intent.domains.items() for element in info["elements"]}
    scope = next((domain for domain, info in intent.domains.items() if info["scope"]), None)
    counts = Counter()
    domain_of = {}
    for name in netlist.instances:
        element = element_of(name, elements)
        domain = elements[element] if element else scope
        domain_of[name] = domain
        counts[element] += 1
    for element, domain in sorted(elements.items()):
        if not counts[element]:
            fail(f"element {element} of {domain} names no cell of the netlist view")
        elif element not in netlist.instances:
            note(f"element {element} of {domain} is no instance of the flat netlist view; "
                 f"taken as the prefix of {counts[element]} cell names")
    if scope is None and counts[None]:
        fail(f"{counts[None]} cells are in no domain, and no domain holds the top scope")
    summary = Counter(domain_of.values())
    ok(f"netlist view: {len(netlist.instances)} cells, " +
       ", ".join(f"{summary[domain]} in {domain}" for domain in sorted(d for d in summary if d)))
    return domain_of


def check_layout(domain_of, layout_domains, cells, netlist):
    """Every cell with an output lies on the primary supply of its UPF domain."""
    supply = {"SW": "VDD_SW", "AON": "VDD"}
    wrong = Counter()
    examples = {}
    logic = 0
    for name, (master, _) in netlist.instances.items():
        pins = cells.get(master, {}).get("pins", {})
        if not any(direction in ("OUTPUT", "INOUT") for direction in pins.values()):
            continue
        logic += 1
        placed = supply.get(layout_domains.get(name))
        wanted = PRIMARY_NETS.get(domain_of[name], (None,))[0]
        if placed != wanted:
            key = (domain_of[name], placed, name_group(name))
            wrong[key] += 1
            examples.setdefault(key, f"{name} ({master})")
    if not wrong:
        ok(f"layout: each of {logic} logic cells lies on the supply of its UPF domain")
        return
    total = sum(wrong.values())
    fail(f"{total} of {logic} logic cells lie on another supply in the DEF than their UPF domain's")
    for (domain, placed, group), count in wrong.most_common(SHOWN):
        print(f"          {count:7d}  {group:32} UPF {domain}, DEF {placed}, e.g. {examples[(domain, placed, group)]}")
    if len(wrong) > SHOWN:
        print(f"          {sum(count for _, count in wrong.most_common()[SHOWN:]):7d}  in "
              f"{len(wrong) - SHOWN} more name groups")


def check_clamps_against(intent, netlist, cells, domain_of, crossing_domain, source):
    problems = []
    nets, drivers, loads = check_clamps.build_connectivity(netlist, cells, problems)
    clamps = check_clamps.find_clamps(netlist, problems)
    for problem in problems[:SHOWN]:
        fail(f"netlist view: {problem}")
    if not clamps:
        fail("no clamp cells in the netlist view")
        return

    groups = defaultdict(set)
    for name, clamp in clamps.items():
        groups[clamp["group"]].add(clamp["kind"])
    mixed = sorted(group for group, kinds in groups.items() if len(kinds) > 1)
    if mixed:
        fail(f"clamp groups with both and2 and or2 cells: {mixed}")
    in_switched = sorted(name for name in clamps if domain_of[name] != ALWAYS_ON)
    if in_switched:
        fail(f"{len(in_switched)} clamps are outside {ALWAYS_ON} in the UPF, e.g. {in_switched[0]}")

    # Enable of every clamp
    def aon(name):
        return "AON" if crossing_domain(name) == ALWAYS_ON else "SW"

    enables = defaultdict(set)
    undriven = []
    for name, clamp in clamps.items():
        connections = netlist.instances[name][1]
        root, inverted, origin = check_clamps.trace_enable(nets.find(connections["B"][0]), nets, drivers,
                                                           netlist, aon)
        polarity = inverted ^ (1 if clamp["kind"] == "and" else 0)
        enables[(root, polarity)].add(name)
        if len(origin) != 1 or origin[0][0] == "port" or aon(origin[0][0]) != "AON":
            undriven.append(name)
    if undriven:
        fail(f"{len(undriven)} clamps take an enable that no single {ALWAYS_ON} cell drives, "
             f"e.g. {sorted(undriven)[0]}")
    if len(enables) == 1:
        (root, _), = enables
        ok(f"one enable for all {len(clamps)} clamps (net {root}, through {ALWAYS_ON} buffers and inverters); "
           f"its name in the RTL ({ISOLATION_SIGNAL}) is not in the netlist view")
    else:
        fail(f"the clamps take {len(enables)} enables: " +
             ", ".join(f"{root}{' inverted' if polarity == 0 else ''} ({len(names)})"
                       for (root, polarity), names in sorted(enables.items(), key=str)))

    # Every net leaving PD_SW through clamps, and every clamp on such a net
    clamp_inputs = defaultdict(list)
    for name in clamps:
        clamp_inputs[nets.find(netlist.instances[name][1]["A"][0])].append(name)
    crossing = 0
    bypasses = []
    for net, net_drivers in drivers.items():
        if not any(driver[0] != "port" and crossing_domain(driver[0]) == SWITCHED for driver in net_drivers):
            continue
        outside = [load for load in loads.get(net, [])
                   if load[0] == "port" or crossing_domain(load[0]) != SWITCHED]
        if not outside:
            continue
        crossing += 1
        for load in outside:
            if not (load[0] in clamps and load[1] == "A"):
                bypasses.append((net, load))
    for net, (name, pin) in bypasses[:SHOWN]:
        what = f"output port {pin}" if name == "port" else f"{name} ({netlist.instances[name][0]}) pin {pin}"
        fail(f"net {net} leaves {SWITCHED} into {what} without a clamp")
    if len(bypasses) > SHOWN:
        fail(f"{len(bypasses) - SHOWN} more loads outside {SWITCHED} without a clamp")
    stray = []
    for net, names in clamp_inputs.items():
        if not any(driver[0] != "port" and crossing_domain(driver[0]) == SWITCHED for driver in drivers.get(net, [])):
            stray += names
    for name in sorted(stray)[:SHOWN]:
        fail(f"clamp {name} takes its data from outside {SWITCHED}")
    if len(stray) > SHOWN:
        fail(f"{len(stray) - SHOWN} more clamps take their data from outside {SWITCHED}")
    if not bypasses and not stray:
        shared = sum(1 for names in clamp_inputs.values() if len(names) > 1)
        ok(f"clamps ({source}): {crossing} nets leave {SWITCHED}, each only into clamps, "
           f"{len(clamps)} clamps in {len(groups)} groups on them ({shared} nets feed several clamps)")

    check_isolation(intent, clamps, groups)


def check_isolation(intent, clamps, groups):
    counts = Counter(clamp["group"] for clamp in clamps.values())
    if not intent.strategies:
        kinds = Counter(clamp["kind"] for clamp in clamps.values())
        note(f"the UPF gives no isolation strategy; the netlist's {len(clamps)} clamp cells "
             f"({kinds['and']} and2 to 0, {kinds['or']} or2 to 1) stand for it, as the UPF's comment states")
        return

    before = len(failures)
    named = defaultdict(list)
    wide = None
    for name, strategy in intent.strategies.items():
        if not strategy["elements"]:
            wide = name
        for element in strategy["elements"]:
            match = re.match(rf"^({'|'.join(SWITCHED_ELEMENTS)})[./](\w+)$", element)
            group = PORT_GROUPS.get(match.group(2), match.group(2)) if match else None
            if group not in groups:
                fail(f"isolation strategy {name} names {element}, which has no clamp group in the netlist view")
                continue
            named[group].append(name)
    used = set()
    for group in sorted(groups):
        chosen = named.get(group, [])
        if len(chosen) > 1:
            fail(f"clamp group {group} is named by several isolation strategies: {chosen}")
            continue
        strategy_name = chosen[0] if chosen else wide
        if strategy_name is None:
            fail(f"clamp group {group} ({counts[group]} cells) is under no isolation strategy")
            continue
        used.add(strategy_name)
        strategy = intent.strategies[strategy_name]
        kind = next(iter(groups[group]))
        if strategy["none"]:
            fail(f"clamp group {group} ({counts[group]} cells) is under {strategy_name}, which has -no_isolation")
        elif strategy["clamp"] != CLAMP_VALUES[kind]:
            fail(f"clamp group {group} ({counts[group]} {kind}2 cells) clamps to {CLAMP_VALUES[kind]}, "
                 f"where {strategy_name} gives {strategy['clamp']}")
    for name in sorted(set(intent.strategies) - used):
        fail(f"isolation strategy {name} covers no clamp of the netlist view")
    if len(failures) == before:
        ok(f"isolation strategies cover the {len(groups)} clamp groups, each with the clamp value of its cells")


def main():
    parser = argparse.ArgumentParser(description="Reads the UPF view back against the netlist view.")
    parser.add_argument("upf")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", help="final DEF, for the supply of each cell")
    args = parser.parse_args()

    for path in [args.upf, args.netlist] + ([args.layout] if args.layout else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check-view-upf: FAIL, input {path} is missing or empty")
            sys.exit(1)

    intent = read_intent(args.upf)
    if intent.version != ["2.1"]:
        fail(f"upf_version given as {intent.version}, where the view is written in 2.1")
    print(f"read    {args.upf}: {intent.statements} statements")
    check_domains(intent)
    check_supplies(intent)
    check_states(intent)
    check_strategies(intent)

    try:
        cells = read_cells()
        netlist = check_clamps.parse_netlist(args.netlist, TOP)
        layout = check_clamps.read_def_domains(args.layout) if args.layout else None
    except check_clamps.ParseError as error:
        print(f"check-view-upf: FAIL, unparsed input: {error}")
        sys.exit(1)

    domain_of = check_elements(intent, netlist)
    if layout:
        _, layout_domains, layout_source = layout
        print(f"read    {args.layout}: {layout_source}")
        check_layout(domain_of, layout_domains, cells, netlist)
        names = {"SW": SWITCHED, "AON": ALWAYS_ON}

        def crossing_domain(name):
            return names.get(layout_domains.get(name), domain_of[name])
        source = "domains from the DEF's supplies"
    else:
        def crossing_domain(name):
            return domain_of[name]
        source = "domains from the UPF's elements"
    check_clamps_against(intent, netlist, cells, domain_of, crossing_domain, source)

    if failures:
        print(f"check-view-upf: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check-view-upf: PASS")


if __name__ == "__main__":
    main()
