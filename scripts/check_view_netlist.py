#!/usr/bin/env python3
# ==============================================================
# check_view_netlist.py   Netlist view against flow netlist and DEF
# ==============================================================
"""Usage: check_view_netlist.py VIEW.v FLOW.v LAYOUT.def

VIEW.v must hold the cells and connections of FLOW.v, the netlist that
the equivalence check reads, and of the DEF, which sign-off reads. A
cell that only one side holds must be physical only: fill, tap, decap
or antenna diode, with no output pin. Exits 1 on any difference.
"""
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_clamps  # noqa: E402

TOP = "medano_xcd"
SHOWN = 10

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL    {message}")


def ok(message):
    print(f"ok      {message}")


def def_name(name):
    return name.replace("\\", "")


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
def netlist_view(path):
    """Masters and the partition of pins into nets of a flat netlist."""
    netlist = check_clamps.parse_netlist(path, TOP)
    nets = check_clamps.Nets()
    for left, right in netlist.assigns:
        if left != "const" and right != "const":
            nets.join(left, right)
    pins = {}
    for name, (master, connections) in netlist.instances.items():
        for pin, bits in connections.items():
            if len(bits) == 1:
                pin_bits = [pin]
            else:
                pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
            for pin_bit, bit in zip(pin_bits, bits):
                if bit != "const":
                    pins[(name, pin_bit)] = nets.find(bit)
    for port in netlist.ports:
        for bit in check_clamps.bits_of(port, netlist.buses):
            pins[("PIN", bit)] = nets.find(bit)
    masters = {name: master for name, (master, _) in netlist.instances.items()}
    return masters, partition(pins), set(netlist.ports)


def layout_view(path):
    masters = {}
    pins = {}
    for section, _, text in check_clamps.def_statements(path, ("COMPONENTS", "NETS")):
        words = text.split()
        if section == "COMPONENTS":
            masters[def_name(words[1])] = words[2]
        else:
            net = def_name(words[1])
            head = text.split(" + ")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                pins[(def_name(instance), def_name(pin))] = net
    if not masters:
        raise check_clamps.ParseError(f"DEF {path} has no components")
    return masters, partition(pins)


def partition(pins):
    """{pin: frozenset of the pins on its net}, nets of one pin left out."""
    members = defaultdict(set)
    for pin, net in pins.items():
        members[net].add(pin)
    groups = {}
    for group in members.values():
        if len(group) > 1:
            frozen = frozenset(group)
            for pin in group:
                groups[pin] = frozen
    return groups


# --------------------------------------------------------------
# Comparison
# --------------------------------------------------------------
def physical_masters():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")] \
        + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))
    cells = check_clamps.read_lef_pins(lefs)
    return {master for master, cell in cells.items()
            if not any(direction in ("OUTPUT", "INOUT") for direction in cell["pins"].values())}


def compare_cells(view, other, label, physical):
    only_other = sorted(set(other) - set(view))
    only_view = sorted(set(view) - set(other))
    wrong = sorted(name for name in set(view) & set(other) if view[name] != other[name])
    left_out = [name for name in only_other if other[name] in physical]
    added = [name for name in only_view if view[name] in physical]
    only_other = [name for name in only_other if other[name] not in physical]
    only_view = [name for name in only_view if view[name] not in physical]
    for name in only_other[:SHOWN]:
        fail(f"cell {name} ({other[name]}) of the {label} is not in the view")
    if len(only_other) > SHOWN:
        fail(f"{len(only_other) - SHOWN} more cells of the {label} are not in the view")
    for name in only_view[:SHOWN]:
        fail(f"cell {name} ({view[name]}) of the view is not in the {label}")
    if len(only_view) > SHOWN:
        fail(f"{len(only_view) - SHOWN} more cells of the view are not in the {label}")
    for name in wrong[:SHOWN]:
        fail(f"cell {name} is {view[name]} in the view and {other[name]} in the {label}")
    if len(wrong) > SHOWN:
        fail(f"{len(wrong) - SHOWN} more cells differ in master from the {label}")
    if not (only_other or only_view or wrong):
        ok(f"cells: every logic cell of the {label} in the view with its master; physical-only cells "
           f"{len(added)} in the view alone, {len(left_out)} in the {label} alone")
    return {name for name in left_out + added}


def compare_nets(view, other, label, skipped):
    differing = []
    for pin in sorted(set(view) | set(other), key=str):
        if pin[0] in skipped:
            continue
        mine = frozenset(item for item in view.get(pin, {pin}) if item[0] not in skipped)
        theirs = frozenset(item for item in other.get(pin, {pin}) if item[0] not in skipped)
        if mine != theirs:
            differing.append((pin, mine, theirs))
    if differing:
        for pin, mine, theirs in differing[:SHOWN]:
            fail(f"pin {pin[0]}/{pin[1]} is on a net with {sorted(mine, key=str)[:4]} in the view "
                 f"and with {sorted(theirs, key=str)[:4]} in the {label}")
        if len(differing) > SHOWN:
            fail(f"{len(differing) - SHOWN} more pins are connected otherwise than in the {label}")
    else:
        ok(f"connections: every pin of a logic cell or port on the same net as in the {label}")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    view_path, flow_path, def_path = sys.argv[1:]
    for path in (view_path, flow_path, def_path):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check-view-netlist: FAIL, input {path} is missing or empty")
            sys.exit(1)
    try:
        view_masters, view_nets, view_ports = netlist_view(view_path)
        flow_masters, flow_nets, flow_ports = netlist_view(flow_path)
        def_masters, def_nets = layout_view(def_path)
    except check_clamps.ParseError as error:
        print(f"check-view-netlist: FAIL, unparsed input: {error}")
        sys.exit(1)

    if view_ports != flow_ports:
        fail(f"ports differ from the flow's netlist: {sorted(view_ports ^ flow_ports)[:SHOWN]}")
    physical = physical_masters()
    skipped = compare_cells(view_masters, flow_masters, "flow's netlist", physical)
    compare_nets(view_nets, flow_nets, "flow's netlist", skipped)
    skipped = compare_cells(view_masters, def_masters, "DEF", physical)
    compare_nets(view_nets, def_nets, "DEF", skipped)

    if failures:
        print(f"check-view-netlist: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check-view-netlist: PASS")


if __name__ == "__main__":
    main()
