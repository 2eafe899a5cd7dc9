#!/usr/bin/env python3
# ==============================================================
# check_view_upf.py   UPF view against the netlist view and DEF
# ==============================================================
"""Usage: check_view_upf.py BLOCK.upf BLOCK.v [--def BLOCK.def]

Exits 1 on any failure, an unread statement or a missing file included.
"""
import argparse
import fnmatch
import glob
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clamps  # noqa: E402

TOP = "medano_xcd"
SHOWN = 10
SEPARATOR = re.compile(r"[./]")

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
BRACE_MARK = re.compile(r"\\.|[{}]")
COMMAND_MARK = re.compile(r"[{};]")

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
    "use_interface_cell": ({"-domain": VALUE, "-strategy": VALUE, "-lib_cells": VALUE},
                           ("-domain", "-strategy", "-lib_cells")),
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
            for mark in BRACE_MARK.finditer(text, position):
                if mark.group(0) == "{":
                    depth += 1
                elif mark.group(0) == "}":
                    depth -= 1
                    if depth == 0:
                        position = mark.start()
                        break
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
        line = lines[number]
        number += 1
        if line.strip().startswith("#"):
            continue
        # A statement runs on while a brace is open or a line ends in a backslash
        parts = []
        depth = 0
        while True:
            depth += line.count("{") - line.count("}")
            continued = line.endswith("\\")
            parts.append(line[:-1] if continued else line)
            if not (depth > 0 or continued) or number >= len(lines):
                break
            line = lines[number]
            number += 1
        text = " ".join(parts)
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
    for mark in COMMAND_MARK.finditer(text):
        char = mark.group(0)
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            parts.append(text[start:mark.start()])
            start = mark.end()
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
        self.interface_cells = {}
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

    elif name == "use_interface_cell":
        for strategy_name in split_words(given["-strategy"]):
            strategy = intent.strategies.get(strategy_name)
            if strategy is None or strategy["domain"] != given["-domain"]:
                raise Unread(f"interface cells {target} for strategy {strategy_name} in {given['-domain']}, "
                             f"which is not created there before")
            if strategy_name in intent.interface_cells:
                raise Unread(f"interface cells of {strategy_name} given twice")
            intent.interface_cells[strategy_name] = set(split_words(given["-lib_cells"]))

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
    # Cells that the layout adds outside u_core on VDD_SW may follow by
    # name; the netlist view and the DEF decide on them
    switched = intent.domains.get(SWITCHED)
    named = []
    if switched:
        named = [element for element in switched["elements"] if element not in SWITCHED_ELEMENTS]
        if switched["scope"] or any(element not in switched["elements"] for element in SWITCHED_ELEMENTS):
            shown = switched["elements"][:len(SWITCHED_ELEMENTS) + 3]
            fail(f"{SWITCHED} has elements {shown}{' ...' if len(switched['elements']) > len(shown) else ''}, "
                 f"where the block has {SWITCHED_ELEMENTS} and cells added outside them")
    scoped = [name for name, domain in intent.domains.items() if domain["scope"]]
    if len(scoped) > 1:
        fail(f"the top scope is in several domains: {scoped}")
    owners = defaultdict(list)
    for name, domain in intent.domains.items():
        for element in domain["elements"]:
            owners[element].append(name)
    repeated = [(element, domains) for element, domains in owners.items() if len(domains) > 1]
    for element, domains in repeated[:SHOWN]:
        fail(f"element {element} is given {len(domains)} times, in {sorted(set(domains))}")
    if len(repeated) > SHOWN:
        fail(f"{len(repeated) - SHOWN} more elements are given several times")
    if len(failures) == before:
        ok(f"domains: {ALWAYS_ON} the top scope, {SWITCHED} the elements {' '.join(SWITCHED_ELEMENTS)}"
           + (f" and {len(named)} cells by name" if named else ""))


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
        if not strategy["signal"]:
            fail(f"{where} has no isolation signal")
        if strategy["location"] not in ISOLATION_LOCATIONS:
            fail(f"{where} has location {strategy['location']}, where the clamps lie in {ALWAYS_ON}")
        supplies = (strategy["power"] or "VDD", strategy["ground"] or "VSS")
        if supplies != PRIMARY_NETS[ALWAYS_ON]:
            fail(f"{where} has isolation supplies {supplies}, where the clamps are on {PRIMARY_NETS[ALWAYS_ON]}")
    if intent.strategies and len(failures) == before:
        ok(f"isolation strategies {sorted(intent.strategies)}: {SWITCHED} outputs, clamps in {ALWAYS_ON}")


# --------------------------------------------------------------
# Netlist and layout
# --------------------------------------------------------------
def kit_lefs():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] \
        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    for path in lefs:
        if not os.path.isfile(path):
            raise check_clamps.ParseError(f"kit LEF {path} is missing")
    return lefs


def read_cells():
    return check_clamps.read_lef_pins(kit_lefs())


def element_of(name, elements):
    """The element that holds a flat cell name: the name itself or its
    shortest prefix that ends before a separator."""
    for separator in SEPARATOR.finditer(name):
        if name[:separator.start()] in elements:
            return name[:separator.start()]
    return name if name in elements else None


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
    # u_core is a prefix; every other element must be one cell of its own
    unnamed = []
    inside = []
    for element, domain in sorted(elements.items()):
        if element in SWITCHED_ELEMENTS:
            if not counts[element]:
                fail(f"element {element} of {domain} names no cell of the netlist view")
            elif element not in netlist.instances:
                note(f"element {element} of {domain} is no instance of the flat netlist view; "
                     f"taken as the prefix of {counts[element]} cell names")
        elif element not in netlist.instances:
            unnamed.append(f"{element} ({domain})")
        elif element_of(element, elements) != element:
            inside.append(f"{element} ({domain}, inside {element_of(element, elements)})")
    for what, found in (("name no cell of the netlist view", unnamed),
                        ("lie inside another element", inside)):
        if found:
            fail(f"{len(found)} elements {what}, e.g. {', '.join(found[:3])}")
    if scope is None and counts[None]:
        fail(f"{counts[None]} cells are in no domain, and no domain holds the top scope")
    summary = Counter(domain_of.values())
    ok(f"netlist view: {len(netlist.instances)} cells, " +
       ", ".join(f"{summary[domain]} in {domain}" for domain in sorted(d for d in summary if d)))
    return domain_of


def check_layout(domain_of, layout_domains, cells, netlist):
    """Every cell lies on the primary supply of its UPF domain: logic
    cells, and apart from them fill and other cells without outputs."""
    supply = {"SW": "VDD_SW", "AON": "VDD"}
    wrong = {"logic": Counter(), "without outputs": Counter()}
    totals = Counter()
    examples = {}
    for name, (master, _) in netlist.instances.items():
        pins = cells.get(master, {}).get("pins", {})
        kind = "logic" if any(direction in ("OUTPUT", "INOUT") for direction in pins.values()) else "without outputs"
        totals[kind] += 1
        placed = supply.get(layout_domains.get(name))
        wanted = PRIMARY_NETS.get(domain_of[name], (None,))[0]
        if placed != wanted:
            key = (domain_of[name], placed, name_group(name))
            wrong[kind][key] += 1
            examples.setdefault(key, f"{name} ({master})")
    for kind in ("logic", "without outputs"):
        what = "logic cells" if kind == "logic" else "cells without outputs (fill)"
        if not wrong[kind]:
            ok(f"layout: each of {totals[kind]} {what} lies on the supply of its UPF domain")
            continue
        fail(f"{sum(wrong[kind].values())} of {totals[kind]} {what} lie on another supply in the DEF "
             f"than their UPF domain's")
        for (domain, placed, group), count in wrong[kind].most_common(SHOWN):
            print(f"          {count:7d}  {group:32} UPF {domain}, DEF {placed}, "
                  f"e.g. {examples[(domain, placed, group)]}")
        if len(wrong[kind]) > SHOWN:
            print(f"          {sum(count for _, count in wrong[kind].most_common()[SHOWN:]):7d}  in "
                  f"{len(wrong[kind]) - SHOWN} more name groups")


# --------------------------------------------------------------
# Regions of the domains in the DEF
# --------------------------------------------------------------
def read_sizes(paths):
    sizes = {}
    macro = None
    for path in paths:
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
                    macro = None
    return sizes


def read_regions(path):
    """Rectangles of each region, and the place, orientation and
    region of each component, in DEF units."""
    units = None
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
                break
            if words and words[0] == "COMPONENTS":
                break
    if units is None:
        raise check_clamps.ParseError(f"DEF {path} gives no UNITS DISTANCE MICRONS before its components")

    regions = {}
    components = {}
    groups = {}
    for section, number, text in check_clamps.def_statements(path, ("REGIONS", "COMPONENTS", "GROUPS")):
        words = text.replace(";", " ").split()
        if section == "REGIONS":
            points = [int(value) for pair in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text) for value in pair]
            if not points or len(points) % 4:
                raise check_clamps.ParseError(f"DEF line {number}: region {words[1]} has no rectangles")
            rectangles = []
            for index in range(0, len(points), 4):
                x1, y1, x2, y2 = points[index:index + 4]
                rectangles.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            kind = words[words.index("TYPE") + 1] if "TYPE" in words else "FENCE"
            regions[check_clamps.plain(words[1])] = {"rectangles": rectangles, "type": kind}
        elif section == "COMPONENTS":
            name = check_clamps.plain(words[1])
            place = None
            for status in ("PLACED", "FIXED", "COVER"):
                if status in words:
                    index = words.index(status)
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            components[name] = {"master": words[2], "place": place, "region": region}
        elif section == "GROUPS":
            members = []
            for word in words[2:]:
                if word == "+":
                    break
                members.append(check_clamps.plain(word))
            region = words[words.index("REGION") + 1] if "REGION" in words else None
            groups[check_clamps.plain(words[1])] = {"members": members, "region": region}
    return units, regions, components, groups


def group_regions(groups, components):
    """Region of each component that a group names, members given as
    names or patterns with * and ?."""
    found = {}
    for group, info in groups.items():
        region = info["region"] or group
        for member in info["members"]:
            if any(char in member for char in "*?"):
                pattern = re.compile(fnmatch.translate(member))
                for name in components:
                    if pattern.match(name):
                        found[name] = region
            elif member in components:
                found[member] = region
    return found


def check_regions(domain_of, path, sizes):
    """Where the DEF has a region for a domain (named after it, or a
    group's region of that name), every cell of the domain is in the
    region and inside its rectangles, and no cell of the other domain
    is in it or overlaps it."""
    units, regions, components, groups = read_regions(path)
    domains = [domain for domain in (SWITCHED, ALWAYS_ON) if domain in regions]
    if not domains:
        note(f"the DEF has no region named {SWITCHED} or {ALWAYS_ON}; placement by domain not checked")
        return
    member_of = group_regions(groups, components)
    for name, info in components.items():
        if info["region"]:
            member_of[name] = info["region"]

    unplaced = [name for name, info in components.items() if info["place"] is None]
    if unplaced:
        fail(f"{len(unplaced)} components of the DEF are not placed, e.g. {unplaced[0]}")
    unsized = sorted({info["master"] for info in components.values() if info["master"] not in sizes})
    if unsized:
        fail(f"the kit's LEF gives no size of {len(unsized)} masters of the DEF, e.g. {unsized[0]}")
        return

    def box(info):
        x, y, orientation = info["place"]
        width, height = (round(value * units) for value in sizes[info["master"]])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x, y, x + width, y + height

    for domain in domains:
        before = len(failures)
        rectangles = regions[domain]["rectangles"]
        outside = Counter()
        stray = Counter()
        examples = {}
        total = 0
        for name, info in components.items():
            if info["place"] is None:
                continue
            left, bottom, right, top = box(info)
            if domain_of.get(name) == domain:
                total += 1
                corners = ((left, bottom), (right, bottom), (left, top), (right, top))
                inside = all(any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in rectangles)
                             for x, y in corners)
                for fault, found in (("not in the region", member_of.get(name) != domain),
                                     ("outside its rectangles", not inside)):
                    if found:
                        outside[fault] += 1
                        examples.setdefault(("own", fault), name)
            else:
                overlaps = any(left < x2 and right > x1 and bottom < y2 and top > y1
                               for x1, y1, x2, y2 in rectangles)
                for fault, found in (("in the region", member_of.get(name) == domain),
                                     ("overlapping its rectangles", overlaps)):
                    if found:
                        stray[fault] += 1
                        examples.setdefault(("other", fault), f"{name} ({domain_of.get(name)})")
        for fault, count in sorted(outside.items()):
            fail(f"{count} of {total} {domain} cells are {fault} ({regions[domain]['type']} {domain}), "
                 f"e.g. {examples[('own', fault)]}")
        for fault, count in sorted(stray.items()):
            fail(f"{count} cells of the other domain are {fault} ({regions[domain]['type']} {domain}), "
                 f"e.g. {examples[('other', fault)]}")
        if len(failures) == before:
            ok(f"region {domain} ({regions[domain]['type']}, {len(rectangles)} rectangles): all {total} "
               f"{domain} cells in it and inside it, no other cell in it or over it")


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
    # Polarity 0: the net is high while the clamps hold, as iso_en is
    enable = None
    if len(enables) == 1:
        (root, polarity), = enables
        enable = (root, "high" if polarity == 0 else "low")
        ok(f"one enable for all {len(clamps)} clamps (net {root}, active {enable[1]}, through {ALWAYS_ON} "
           f"buffers and inverters); its name in the RTL ({ISOLATION_SIGNAL}) is not in the netlist view")
    else:
        fail(f"the clamps take {len(enables)} enables: " +
             ", ".join(f"{root}{' inverted' if polarity == 1 else ''} ({len(names)})"
                       for (root, polarity), names in sorted(enables.items(), key=str)))

    # Crossing of each clamp: u_core's port, or the output pin of a PD_SW
    # cell outside u_core that the layout put in between
    for name, clamp in clamps.items():
        sources = [driver for driver in drivers.get(nets.find(netlist.instances[name][1]["A"][0]), [])
                   if driver[0] != "port" and crossing_domain(driver[0]) == SWITCHED]
        if len(sources) != 1:
            clamp["crossing"] = None
        elif element_of(sources[0][0], SWITCHED_ELEMENTS):
            clamp["crossing"] = ("port", clamp["group"])
        else:
            clamp["crossing"] = ("pin", "/".join(sources[0]))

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

    check_isolation(intent, netlist, clamps, enable)


def crossing_of(element):
    """Crossing that a strategy element names: a port of u_core, by its
    clamp group, or a cell's pin."""
    match = re.match(rf"^({'|'.join(SWITCHED_ELEMENTS)})[./](\w+)$", element)
    if match:
        return ("port", PORT_GROUPS.get(match.group(2), match.group(2)))
    if "/" in element:
        return ("pin", element)
    return ("other", element)


def check_isolation(intent, netlist, clamps, enable):
    if not intent.strategies:
        kinds = Counter(clamp["kind"] for clamp in clamps.values())
        note(f"the UPF gives no isolation strategy; the netlist's {len(clamps)} clamp cells "
             f"({kinds['and']} and2 to 0, {kinds['or']} or2 to 1) stand for it, as the UPF's comment states")
        return
    before = len(failures)

    # Enable by its RTL name, or the netlist view's net with its sense
    for name, strategy in sorted(intent.strategies.items()):
        if strategy["none"] or not strategy["signal"]:
            continue
        signal, sense = strategy["signal"], strategy["sense"]
        by_rtl = signal.replace(".", "/") == ISOLATION_SIGNAL and sense == ISOLATION_SENSE
        if not by_rtl and (signal, sense) != enable:
            netlist_name = f"net {enable[0]} active {enable[1]}, or " if enable else ""
            fail(f"isolation strategy {name} has isolation signal {signal} active {sense}, where the clamps take "
                 f"{netlist_name}{ISOLATION_SIGNAL} active {ISOLATION_SENSE} by its RTL name")

    crossings = {clamp["crossing"] for clamp in clamps.values()}
    named = defaultdict(list)
    wide = None
    for name, strategy in intent.strategies.items():
        if not strategy["elements"]:
            wide = name
        for element in strategy["elements"]:
            crossing = crossing_of(element)
            if crossing not in crossings:
                fail(f"isolation strategy {name} names {element}, where no clamp's data leaves {SWITCHED}")
                continue
            named[crossing].append(name)

    issues = Counter()
    used = set()
    for clamp_name, clamp in sorted(clamps.items()):
        group = clamp["group"]
        chosen = named.get(clamp["crossing"], [])
        if len(chosen) > 1:
            issues[(group, f"is named by several isolation strategies: {chosen}")] += 1
            continue
        strategy_name = chosen[0] if chosen else wide
        if strategy_name is None:
            issues[(group, "is under no isolation strategy")] += 1
            continue
        used.add(strategy_name)
        strategy = intent.strategies[strategy_name]
        master = netlist.instances[clamp_name][0]
        if strategy["none"]:
            issues[(group, f"is under {strategy_name}, which has -no_isolation")] += 1
        elif strategy["clamp"] != CLAMP_VALUES[clamp["kind"]]:
            issues[(group, f"clamps to {CLAMP_VALUES[clamp['kind']]} ({master}), "
                           f"where {strategy_name} gives {strategy['clamp']}")] += 1
        interface = intent.interface_cells.get(strategy_name)
        if interface is not None and master not in interface:
            issues[(group, f"is of {master}, where {strategy_name} is mapped to {sorted(interface)}")] += 1
    for (group, issue), count in sorted(issues.items()):
        fail(f"clamp group {group} ({count} cells) {issue}")
    for name in sorted(set(intent.strategies) - used):
        fail(f"isolation strategy {name} covers no clamp of the netlist view")
    unmapped = sorted(used - set(intent.interface_cells))
    if unmapped and intent.interface_cells:
        fail(f"isolation strategies {unmapped} name no interface cells, where the others name the clamps' cells")
    if len(failures) == before:
        groups = {clamp["group"] for clamp in clamps.values()}
        mapped = ", mapped to the clamps' kit cells" if intent.interface_cells else ""
        ok(f"isolation strategies cover the {len(groups)} clamp groups at their crossings, each with the clamp "
           f"value of its cells{mapped}")


def main():
    parser = argparse.ArgumentParser(description="Reads the UPF view back against the netlist view.")
    parser.add_argument("upf")
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", help="final DEF, for the supply and region of each cell")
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
        try:
            check_regions(domain_of, args.layout, read_sizes(kit_lefs()))
        except check_clamps.ParseError as error:
            fail(f"regions: unparsed DEF, {error}")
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
