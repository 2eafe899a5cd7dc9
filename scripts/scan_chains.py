#!/usr/bin/env python3
# ==============================================================
# scan_chains.py   Scan chains of the final netlist, traced
# ==============================================================
"""Trace every scan chain of the final netlist from scan_in[i] to scan_out[i].

usage: scan_chains.py NETLIST CELL_LEF SHIFT_SDC OUTPUT
"""

import re
import sys
from collections import defaultdict

SCAN_DATA_PIN = "SCD"
SCAN_OUTPUT_PIN = "Q"


def fail(message):
    sys.exit(f"scan_chains: {message}")


def cell_directions(lef_path):
    directions = defaultdict(dict)
    macro = pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    # An assign joins a port to an inner net, so both names become one net
    alias = {}
    for left, right in ASSIGN.findall(text):
        alias[net_name(right)] = net_name(left)

    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {pin: alias.get(net_name(net), net_name(net)) for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins)
    if not cells:
        fail(f"no cell instances in {path}")
    return cells, text


def connect(cells, directions):
    loads = defaultdict(list)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (name, pin)
            elif direction == "INPUT":
                loads[net].append((name, pin))
    return loads, drivers


def shift_clocks(sdc_path):
    try:
        text = open(sdc_path).read()
    except OSError as error:
        fail(f"cannot read the shift constraints: {error}")
    periods = {}
    for name, period in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)", text):
        periods[name] = float(period)
    if not periods:
        fail(f"no create_clock in {sdc_path}")
    return periods


def is_pass_through(master, pins, directions):
    """A buffer, delay cell or clamp on the chain: one data input A, one output."""
    inputs = [pin for pin in pins if directions.get(master, {}).get(pin) == "INPUT"]
    return "A" in inputs and (len(inputs) == 1 or master.startswith(("sg13g2_and", "sg13g2_or")))


def clock_port(net, cells, drivers, directions, ports):
    seen = set()
    while net not in ports:
        if net in seen or net not in drivers:
            return None
        seen.add(net)
        name, _ = drivers[net]
        master, pins = cells[name]
        if "CLK" in pins:
            net = pins["CLK"]
        elif "A" in pins:
            net = pins["A"]
        else:
            return None
    return net


def trace_chain(index, cells, loads, directions):
    """The flops of chain index in order, from scan_in[index] to scan_out[index]."""
    end = f"scan_out[{index}]"
    flops = []
    net = f"scan_in[{index}]"
    while True:
        frontier = [net]
        visited = set()
        next_flops = []
        reached_end = False
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if current == end:
                reached_end = True
            for name, pin in loads.get(current, []):
                master, pins = cells[name]
                if pin == SCAN_DATA_PIN and master.startswith("sg13g2_sdf"):
                    next_flops.append(name)
                elif pin == "A" and is_pass_through(master, pins, directions):
                    for out_pin, out_net in pins.items():
                        if directions.get(master, {}).get(out_pin) == "OUTPUT":
                            frontier.append(out_net)
        if len(next_flops) > 1:
            fail(f"chain {index} forks after {len(flops)} flops into {', '.join(sorted(next_flops)[:3])}")
        if next_flops:
            flop = next_flops[0]
            if flop in flops:
                fail(f"chain {index} loops at {flop}")
            flops.append(flop)
            net = cells[flop][1].get(SCAN_OUTPUT_PIN)
            if net is None:
                fail(f"{flop} has no {SCAN_OUTPUT_PIN} net")
            continue
        if reached_end:
            return flops
        fail(f"chain {index} stops after {len(flops)} flops without reaching {end}")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, lef, sdc, output = sys.argv[1:]
    directions = cell_directions(lef)
    if not directions:
        fail(f"no cell pins in {lef}")
    periods = shift_clocks(sdc)
    cells, text = read_netlist(netlist)
    loads, drivers = connect(cells, directions)

    widths = re.search(r"input\s+\[(\d+):0\]\s+scan_in\s*;", text)
    if not widths:
        fail("the netlist has no scan_in bus")
    chains = int(widths.group(1)) + 1
    ports = set(periods)

    rows = []
    on_chains = set()
    for index in range(chains):
        flops = trace_chain(index, cells, loads, directions)
        if not flops:
            fail(f"chain {index} holds no flop")
        on_chains.update(flops)
        domains = {"PD_SW" if flop.startswith("u_core.") else "PD_AON" for flop in flops}
        clocks = {clock_port(cells[flop][1].get("CLK"), cells, drivers, directions, ports) for flop in flops}
        if len(domains) != 1 or len(clocks) != 1 or None in clocks:
            fail(f"chain {index} mixes domains {sorted(domains)} or clocks {sorted(map(str, clocks))}")
        clock = clocks.pop()
        rows.append((index, domains.pop(), clock, len(flops), 1000.0 / periods[clock]))

    scan_flops = {name for name, (master, _) in cells.items() if master.startswith("sg13g2_sdf")}
    stray = scan_flops - on_chains
    if stray:
        fail(f"{len(stray)} scan flops lie on no chain, such as {sorted(stray)[0]}")

    with open(output, "w") as out:
        out.write(f"Scan chains of {netlist}\n")
        out.write(f"{'chain':>5}  {'domain':<6}  {'clock':<10}  {'flops':>6}  {'shift MHz':>9}\n")
        for index, domain, clock, length, mhz in rows:
            out.write(f"{index:>5}  {domain:<6}  {clock:<10}  {length:>6}  {mhz:>9.1f}\n")
        out.write(f"{len(rows)} chains, {len(on_chains)} scan flops, every scan flop on one chain\n")
    print(open(output).read(), end="")


if __name__ == "__main__":
    main()
