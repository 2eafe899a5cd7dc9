#!/usr/bin/env python3
# ==============================================================
# check_view_liberty.py   Liberty views against netlist and DEF
# ==============================================================
"""Usage: check_view_liberty.py --netlist V --def D --sdc S LIB...

Each LIB is named TOP.CORNER.lib (slow, typ or fast). Exits 1 on any
failure.
"""
import argparse
import glob
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clamps  # noqa: E402
import compare_port_timing  # noqa: E402
import liberty_read  # noqa: E402

TOP = "medano_xcd"

# Operating point of each corner's cell library
CORNERS = {
    "slow": (1.08, 125.0),
    "typ": (1.20, 25.0),
    "fast": (1.32, -40.0),
}
CORNER_ORDER = ("fast", "typ", "slow")

SUPPLY = {"AON": "VDD", "SW": "VDD_SW"}
GROUND = "VSS"
SUPPLY_PINS = ("VDD", "VDD_SW", "VSS")

# Arcs of a clock pin's own latency, which relate to no other pin
LATENCY_ARCS = ("min_clock_tree_path", "max_clock_tree_path")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL    {message}")


def ok(message):
    print(f"ok      {message}")


# --------------------------------------------------------------
# Port clocks from the constraints of the views
# --------------------------------------------------------------
def port_clocks(sdc_path):
    """{port bit: (direction, clock)} of every port with an input or output delay."""
    clocks = {}
    for line in compare_port_timing.sdc_lines(sdc_path):
        match = re.match(r"\s*set_(input|output)_delay\b(.*)$", line)
        if not match:
            continue
        clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\S+))", match.group(2))
        if clock:
            for port in compare_port_timing.get_ports(match.group(2)):
                clocks[port] = (match.group(1), clock.group(1) or clock.group(2))
    return clocks


# --------------------------------------------------------------
# Domain of each port
# --------------------------------------------------------------
def port_domains(netlist_path, def_path):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] \
        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    cells = check_clamps.read_lef_pins(lefs)
    netlist = check_clamps.parse_netlist(netlist_path, TOP)
    _, domains, source = check_clamps.read_def_domains(def_path)
    problems = []
    nets, drivers, loads = check_clamps.build_connectivity(netlist, cells, problems)
    for problem in problems[:10]:
        fail(f"netlist: {problem}")

    # The first cells on each port's net, its load or driver; antenna
    # diodes have no output and no part in the port's supply
    diodes = {master for master, cell in cells.items()
              if not any(direction in ("OUTPUT", "INOUT") for direction in cell["pins"].values())}

    def ends(bit, toward):
        found = set()
        for instance, _ in (loads if toward == "load" else drivers)[nets.find(bit)]:
            if instance != "port" and netlist.instances[instance][0] not in diodes:
                found.add(domains.get(instance, "?"))
        return found

    result = {}
    for port, direction in netlist.ports.items():
        for bit in check_clamps.bits_of(port, netlist.buses):
            found = ends(bit, "load" if direction == "input" else "driver")
            result[bit] = (direction, found)
    return result, source


# --------------------------------------------------------------
# One corner's view
# --------------------------------------------------------------
def check_view(path, corner, ports, clocks):
    try:
        library = liberty_read.read(path)
    except (OSError, liberty_read.LibertyError) as error:
        fail(f"{corner}: cannot read {path}: {error}")
        return {}
    voltage = float(library.attrs.get("nom_voltage", "nan"))
    temperature = float(library.attrs.get("nom_temperature", "nan"))
    want_voltage, want_temperature = CORNERS[corner]
    if abs(voltage - want_voltage) > 1e-3 or abs(temperature - want_temperature) > 1e-3:
        fail(f"{corner}: library is at {voltage:g} V and {temperature:g} C, not {want_voltage:g} V and {want_temperature:g} C")
    cells = library.find("cell", TOP)
    if len(cells) != 1:
        fail(f"{corner}: {len(cells)} cells named {TOP}")
        return {}
    cell = cells[0]
    pins = liberty_read.pins_of(cell, library)
    before = len(failures)

    # Supply pins
    pg_pins = {group.name: group.attrs.get("pg_type") for group in cell.find("pg_pin")}
    for name, kind in (("VDD", "primary_power"), ("VDD_SW", "primary_power"), (GROUND, "primary_ground")):
        if name not in pg_pins:
            fail(f"{corner}: no pg_pin {name}")
        elif kind == "primary_ground" and pg_pins[name] != kind:
            fail(f"{corner}: pg_pin {name} is {pg_pins[name]}, not {kind}")

    # Ports and directions
    signal_supplies = [name for name in SUPPLY_PINS if name in pins]
    if signal_supplies:
        fail(f"{corner}: supplies {', '.join(signal_supplies)} are signal pins of the view, not pg_pin groups")
    pins = {name: pin for name, pin in pins.items() if name not in SUPPLY_PINS}
    for name in sorted(set(ports) - set(pins)):
        fail(f"{corner}: port {name} of the netlist is not in the view")
    for name in sorted(set(pins) - set(ports)):
        fail(f"{corner}: pin {name} of the view is not a port of the netlist")

    arcs = {}
    missing_supply = []
    wrong_supply = []
    missing_arcs = []
    for name in sorted(set(ports) & set(pins)):
        pin, bus = pins[name]
        direction, domains = ports[name]
        view_direction = liberty_read.attribute(pin, bus, "direction")
        if view_direction != direction:
            fail(f"{corner}: pin {name} is {view_direction} in the view and {direction} in the netlist")

        # Supply of the port's driver or load
        power = liberty_read.attribute(pin, bus, "related_power_pin")
        ground = liberty_read.attribute(pin, bus, "related_ground_pin")
        known = {domain for domain in domains if domain in SUPPLY}
        # A port whose net reaches both domains must be held by the always-on one
        if not known:
            expected = None
        else:
            expected = SUPPLY["AON"] if "AON" in known else SUPPLY["SW"]
        if power is None or ground is None:
            missing_supply.append(name)
        elif (expected and power != expected) or power not in SUPPLY.values() or ground != GROUND:
            wrong_supply.append(f"{name} ({power}/{ground}, {expected or 'VDD or VDD_SW'}/{GROUND} expected)")

        # Timing arcs
        found = {}
        for timing in liberty_read.timings(pin, bus):
            related = timing.attrs.get("related_pin")
            kind = timing.attrs.get("timing_type", "combinational")
            values = []
            for table in timing.groups:
                values += liberty_read.table_values(table)[0]
            found[(kind, related)] = values
            arcs[(name, kind, related)] = values
            if kind not in LATENCY_ARCS and related not in pins:
                fail(f"{corner}: arc {kind} of {name} relates to {related}, which is no pin of the view")
        # A port that reaches no cell has no arc to give
        if name in clocks and known:
            clock_direction, clock = clocks[name]
            wanted = [("setup_rising", clock), ("hold_rising", clock)] if clock_direction == "input" \
                else [("rising_edge", clock)]
            for kind, related in wanted:
                if (kind, related) not in found:
                    missing_arcs.append(f"{name} {kind} {related}")
    if missing_supply:
        fail(f"{corner}: {len(missing_supply)} pins lack related_power_pin or related_ground_pin, "
             f"first {', '.join(missing_supply[:4])}")
    for line in wrong_supply[:20]:
        fail(f"{corner}: supply of pin {line}")
    if len(wrong_supply) > 20:
        fail(f"{corner}: {len(wrong_supply) - 20} more pins with the wrong supply")
    if missing_arcs:
        fail(f"{corner}: {len(missing_arcs)} timed ports lack their arcs, first {', '.join(missing_arcs[:4])}")
    if len(failures) == before:
        ok(f"{corner}: {len(pins)} pins with their supplies, {len(arcs)} arcs, every timed port with its arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("libs", nargs="+")
    args = parser.parse_args()
    for path in [args.netlist, args.layout, args.sdc] + args.libs:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check-view-liberty: FAIL, input {path} is missing or empty")
            sys.exit(1)

    views = {}
    for path in args.libs:
        corner = os.path.basename(path).split(".")[-2]
        if corner not in CORNERS:
            sys.exit(f"check-view-liberty: cannot tell the corner of {path} (TOP.CORNER.lib)")
        views[corner] = path
    for corner in CORNERS:
        if corner not in views:
            fail(f"no view of the {corner} corner")

    clocks = port_clocks(args.sdc)
    if not clocks:
        fail(f"no input or output delay in {args.sdc}")
    try:
        ports, source = port_domains(args.netlist, args.layout)
    except check_clamps.ParseError as error:
        print(f"check-view-liberty: FAIL, unparsed input: {error}")
        sys.exit(1)
    by_domain = {}
    for name, (direction, domains) in ports.items():
        key = "+".join(sorted(domains)) or "none"
        by_domain[key] = by_domain.get(key, 0) + 1
    ok(f"port domains from the DEF ({source}): {', '.join(f'{key} {count}' for key, count in sorted(by_domain.items()))}")
    for name, (direction, domains) in sorted(ports.items()):
        if len(domains) > 1:
            print(f"        {name} ({direction}) reaches both domains, so VDD is expected")
    for name in sorted(set(clocks) - set(ports)):
        fail(f"constraints name port {name}, which the netlist lacks")

    arcs = {corner: check_view(path, corner, ports, clocks) for corner, path in views.items()}

    # Each corner its own delays: the faster corner's values lower
    present = [corner for corner in CORNER_ORDER if arcs.get(corner)]
    for faster, slower in zip(present, present[1:]):
        common = [key for key in arcs[faster] if key in arcs[slower] and key[1] == "rising_edge"
                  and arcs[faster][key] and arcs[slower][key]]
        if not common:
            fail(f"no clock-to-output arc in both the {faster} and {slower} views")
            continue
        ratios = [max(arcs[faster][key]) / max(arcs[slower][key]) for key in common if max(arcs[slower][key]) > 0]
        equal = sum(1 for key in common if arcs[faster][key] == arcs[slower][key])
        median = statistics.median(ratios) if ratios else float("nan")
        if equal or not median < 0.98:
            fail(f"{faster} view against {slower}: {equal} of {len(common)} clock-to-output arcs equal, "
                 f"median ratio {median:.3f}; each corner's view must hold its own delays")
        else:
            ok(f"{faster} against {slower}: median clock-to-output ratio {median:.3f} over {len(common)} arcs")

    if failures:
        print(f"check-view-liberty: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check-view-liberty: PASS")


if __name__ == "__main__":
    main()
