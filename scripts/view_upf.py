#!/usr/bin/env python3
# ==============================================================
# view_upf.py   Hand-off UPF from the layout's supplies
# ==============================================================
"""Usage: view_upf.py SOURCE.upf LAYOUT.def NETLIST.v OUT.upf

Writes the project's UPF with PD_SW's elements and the isolation
strategies taken from the layout and its netlist view.
"""
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SCRIPTS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "scripts")
sys.path.insert(0, SCRIPTS)
import check_clamps  # noqa: E402
import check_view_upf  # noqa: E402

TOP = check_view_upf.TOP
SWITCHED = check_view_upf.SWITCHED
CORE = check_view_upf.SWITCHED_ELEMENTS[0]
CLAMP_VALUES = check_view_upf.CLAMP_VALUES
CLAMP_CELLS = {kind: master for master, kind in check_clamps.CLAMP_MASTER.items()}
GROUP_PORTS = {group: port for port, group in check_view_upf.PORT_GROUPS.items()}
NAMES_PER_LINE = 8
RULE = "# " + "-" * 62

SOURCE_DOMAIN = re.compile(r"^create_power_domain\s+PD_SW\s+-elements\s+\{u_core\}\s*$", re.MULTILINE)
SOURCE_ISOLATION = re.compile(r"^# -+\n# Isolation and level shifting\n# -+\n(?:#.*\n?)*\Z", re.MULTILINE)


class WriteError(Exception):
    pass


def upf_name(name):
    """A name as one Tcl word; bus bits and other specials go in braces."""
    return name if re.fullmatch(r"[\w.:/-]+", name) else "{" + name + "}"


def under_core(name):
    return name == CORE or name.startswith(CORE + ".") or name.startswith(CORE + "/")


# --------------------------------------------------------------
# Layout and netlist view
# --------------------------------------------------------------
def switched_cells(layout, netlist, cells):
    """Cells outside u_core that the DEF powers from VDD_SW, and what they are."""
    components, domains, _ = check_clamps.read_def_domains(layout)
    missing = sorted(set(netlist.instances) - set(domains))
    if missing:
        raise WriteError(f"{len(missing)} cells of the netlist view have no supply in the DEF, e.g. {missing[0]}")
    extra = sorted(set(components) - set(netlist.instances))
    if extra:
        raise WriteError(f"{len(extra)} cells of the DEF are not in the netlist view, e.g. {extra[0]}")

    listed = sorted(name for name, domain in domains.items() if domain == "SW" and not under_core(name))
    wrong_core = sorted(name for name, domain in domains.items() if domain != "SW" and under_core(name))
    if wrong_core:
        raise WriteError(f"{len(wrong_core)} cells of u_core are on VDD in the DEF, e.g. {wrong_core[0]}; "
                         f"u_core cannot be an element of {SWITCHED} as a whole")
    kinds = Counter()
    for name in listed:
        pins = cells.get(components[name], {}).get("pins", {})
        kinds["logic" if any(d in ("OUTPUT", "INOUT") for d in pins.values()) else "physical"] += 1
    return listed, domains, kinds


def clamp_facts(netlist, cells, domains):
    """Clamp groups with their kind, the crossing of each group, and the enable."""
    problems = []
    nets, drivers, _ = check_clamps.build_connectivity(netlist, cells, problems)
    clamps = check_clamps.find_clamps(netlist, problems)
    if problems:
        raise WriteError(f"netlist view: {problems[0]} ({len(problems)} problems)")
    if not clamps:
        raise WriteError("no clamp cells in the netlist view")

    def domain_of(name):
        return domains.get(name)

    kinds = defaultdict(set)
    crossings = defaultdict(set)
    enables = set()
    for name, clamp in clamps.items():
        kinds[clamp["group"]].add(clamp["kind"])
        connections = netlist.instances[name][1]

        # Crossing: u_core's port, or the pin of a PD_SW cell outside it
        sources = [driver for driver in drivers.get(nets.find(connections["A"][0]), [])
                   if driver[0] != "port" and domains.get(driver[0]) == "SW"]
        if len(sources) != 1:
            raise WriteError(f"clamp {name} takes its data from {len(sources)} PD_SW drivers, not one")
        source, pin = sources[0]
        if under_core(source):
            crossings[clamp["group"]].add(f"{CORE}/{GROUP_PORTS.get(clamp['group'], clamp['group'])}")
        else:
            crossings[clamp["group"]].add(f"{source}/{pin}")

        root, inverted, origin = check_clamps.trace_enable(nets.find(connections["B"][0]), nets, drivers, netlist,
                                                           domain_of)
        enables.add((root, inverted ^ (1 if clamp["kind"] == "and" else 0)))

    mixed = sorted(group for group, found in kinds.items() if len(found) > 1)
    if mixed:
        raise WriteError(f"clamp groups with both and2 and or2 cells: {mixed}")
    if len(enables) != 1:
        raise WriteError(f"the clamps take {len(enables)} enables: {sorted(enables)}")
    (root, polarity), = enables
    groups = {group: next(iter(found)) for group, found in kinds.items()}
    return groups, crossings, root, "high" if polarity == 0 else "low", Counter(c["kind"] for c in clamps.values())


# --------------------------------------------------------------
# UPF text
# --------------------------------------------------------------
def domain_text(listed, kinds):
    names = [CORE] + [upf_name(name) for name in listed]
    lines = ["  " + " ".join(names[start:start + NAMES_PER_LINE])
             for start in range(0, len(names), NAMES_PER_LINE)]
    return "\n".join([
        f"# The netlist view is flat. u_core stands for the cells named u_core.*,",
        f"# and the {len(listed)} cells outside it that the layout powers from VDD_SW",
        f"# follow by name ({kinds['logic']} logic cells, {kinds['physical']} fill and other cells",
        f"# without outputs).",
        f"create_power_domain PD_SW -elements {{",
        *lines,
        "}",
    ])


def isolation_text(groups, crossings, signal, sense, counts):
    common = Counter(groups.values()).most_common(1)[0][0]
    named = defaultdict(list)
    for group, kind in sorted(groups.items()):
        if kind != common:
            named[kind] += sorted(crossings[group])
    control = f"-isolation_signal {upf_name(signal)} -isolation_sense {sense} -location parent"
    text = [
        RULE,
        "# Isolation and level shifting",
        RULE,
        "# The clamps are kit cells of the RTL (u_aon.u_iso_*) in PD_AON, on VDD:",
        f"# {counts['and']} and2 cells clamp to 0 and {counts['or']} or2 cells to 1. The strategies state",
        "# them, and use_interface_cell names the kit cell of each, so that no",
        "# isolation cell is to be added. -no_isolation is not used, because it",
        "# would declare the outputs unisolated and carry no clamp value.",
        f"# The enable is the RTL's u_aon/iso_en, the sequencer's iso_en gated off",
        f"# in scan mode, which is net {signal} of the netlist view.",
        f"set_isolation iso_sw -domain PD_SW -applies_to outputs -clamp_value {CLAMP_VALUES[common]} \\",
        f"  {control}",
    ]
    strategies = {"iso_sw": common}
    for kind, elements in sorted(named.items()):
        name = f"iso_sw_{'one' if CLAMP_VALUES[kind] == '1' else 'zero'}"
        strategies[name] = kind
        text += [
            f"set_isolation {name} -domain PD_SW -elements {{{' '.join(upf_name(e) for e in elements)}}} \\",
            f"  -applies_to outputs -clamp_value {CLAMP_VALUES[kind]} {control}",
        ]
    text.append("")
    for name, kind in strategies.items():
        text.append(f"use_interface_cell {name}_cells -domain PD_SW -strategy {{{name}}} "
                    f"-lib_cells {{{CLAMP_CELLS[kind]}}}")
    text += ["", "# Both rails are 1.2 V, so no level shifter is needed.", ""]
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser(description="Writes the hand-off UPF from the layout's supplies.")
    parser.add_argument("source", help="the project's UPF")
    parser.add_argument("layout", help="final DEF")
    parser.add_argument("netlist", help="netlist view of the same layout")
    parser.add_argument("output")
    args = parser.parse_args()

    for path in (args.source, args.layout, args.netlist):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"view_upf: input {path} is missing or empty")
    source = open(args.source).read()
    if len(SOURCE_DOMAIN.findall(source)) != 1 or not SOURCE_ISOLATION.search(source):
        sys.exit(f"view_upf: {args.source} lacks the PD_SW statement or the closing isolation section "
                 f"that this writer replaces")

    try:
        cells = check_view_upf.read_cells()
        netlist = check_clamps.parse_netlist(args.netlist, TOP)
        listed, domains, kinds = switched_cells(args.layout, netlist, cells)
        groups, crossings, signal, sense, counts = clamp_facts(netlist, cells, domains)
    except (check_clamps.ParseError, WriteError) as error:
        sys.exit(f"view_upf: {error}")

    text = SOURCE_DOMAIN.sub(lambda _: domain_text(listed, kinds), source)
    text = SOURCE_ISOLATION.sub(lambda _: isolation_text(groups, crossings, signal, sense, counts), text)
    with open(args.output + ".tmp", "w") as out:
        out.write(text)
    os.replace(args.output + ".tmp", args.output)
    print(f"view_upf: PD_SW is u_core and {len(listed)} cells on VDD_SW outside it "
          f"({kinds['logic']} logic, {kinds['physical']} without outputs); "
          f"{len(groups)} clamp groups, enable {signal} active {sense}")


if __name__ == "__main__":
    main()
