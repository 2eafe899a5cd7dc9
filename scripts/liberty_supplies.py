#!/usr/bin/env python3
# ==============================================================
# liberty_supplies.py   Supplies and port loads of a timing view
# ==============================================================
"""Usage: liberty_supplies.py VIEW.lib PORTS OUT.lib

PORTS has one line a port: name, direction, supply (VDD or VDD_SW), and
on an output's net the load inside the block and the constraints' load
outside it in pF, as flow/write_views.tcl writes it. Exits 1 on a pin without a line, a
supply that is not known or a table that cannot be read.
"""
import bisect
import re
import sys

SUPPLIES = ("VDD", "VDD_SW")
GROUND = "VSS"

PIN = re.compile(r'^(\s*)pin\("([^"]+)"\)\s*\{\s*$')
INDEX = re.compile(r'^(\s*)index_1\("([^"]*)"\);\s*$')
VALUES = re.compile(r'^(\s*)values\("([^"]*)"\);\s*$')


def fail(message):
    sys.exit(f"liberty_supplies: {message}")


def read_ports(path):
    ports = {}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if len(words) != 5 or words[1] not in ("input", "output") or words[2] not in SUPPLIES:
            fail(f"cannot read '{line.strip()}' in {path}")
        ports[words[0]] = (words[1], words[2], float(words[3]), float(words[4]))
    if not ports:
        fail(f"no ports in {path}")
    return ports


def group_end(lines, start):
    depth = 0
    for number in range(start, len(lines)):
        depth += lines[number].count("{") - lines[number].count("}")
        if depth == 0:
            return number
    fail(f"group at line {start + 1} is not closed")


def at(axis, values, load):
    position = min(max(bisect.bisect_left(axis, load), 1), len(axis) - 1)
    x0, x1 = axis[position - 1], axis[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (load - x0) / (x1 - x0)


def shifted(axis, values, shift):
    """The table moved down its load axis by shift.

    The breakpoints keep their values, so that the table reads as before
    at each moved load. The first point stays where it was, and two
    points are kept at least.
    """
    points = [axis[0]] + [load - shift for load in axis if load - shift > axis[0]]
    if len(points) < 2:
        points.append(axis[-1])
    return points, [at(axis, values, load + shift) for load in points]


def shift_tables(block, shift, name):
    out = []
    number = 0
    while number < len(block):
        line = block[number]
        capacitance = re.match(r"^(\s*)capacitance\s*:", line)
        if capacitance:
            out.append(f"{capacitance.group(1)}capacitance : 0.0000;")
            number += 1
            continue
        index = INDEX.match(line)
        if index and number + 1 < len(block) and VALUES.match(block[number + 1]):
            values = VALUES.match(block[number + 1])
            try:
                axis = [float(word) for word in index.group(2).split(",")]
                numbers = [float(word) for word in values.group(2).split(",")]
            except ValueError:
                fail(f"cannot read the table of pin {name}")
            if len(axis) != len(numbers) or len(axis) < 2:
                fail(f"table of pin {name} is not one row over its load")
            points, moved = shifted(axis, numbers, shift)
            out.append(f'{index.group(1)}index_1("{", ".join(f"{value:.6f}" for value in points)}");')
            out.append(f'{values.group(1)}values("{",".join(f"{value:.5f}" for value in moved)}");')
            number += 2
            continue
        out.append(line)
        number += 1
    return out


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lib_path, ports_path, out_path = sys.argv[1:]
    ports = read_ports(ports_path)
    lines = open(lib_path).read().split("\n")
    voltage = None
    out = []
    seen = set()
    number = 0
    while number < len(lines):
        line = lines[number]

        # Supply voltages after the operating point
        match = re.match(r"^(\s*)nom_voltage\s*:\s*([-0-9.]+)\s*;", line)
        if match:
            voltage = match.group(2)
            out.append(line)
            for supply in SUPPLIES:
                out.append(f"{match.group(1)}voltage_map ({supply}, {voltage});")
            out.append(f"{match.group(1)}voltage_map ({GROUND}, 0);")
            number += 1
            continue

        # Supply pins of the cell
        match = re.match(r"^(\s*)is_macro_cell\s*:", line)
        if match:
            out.append(line)
            for supply in SUPPLIES:
                out.append(f"{match.group(1)}pg_pin ({supply}) {{ pg_type : primary_power; voltage_name : {supply}; }}")
            out.append(f"{match.group(1)}pg_pin ({GROUND}) {{ pg_type : primary_ground; voltage_name : {GROUND}; }}")
            number += 1
            continue

        match = PIN.match(line)
        if not match:
            out.append(line)
            number += 1
            continue
        indent, name = match.groups()
        end = group_end(lines, number)
        block = lines[number:end + 1]
        number = end + 1

        # The timing model gives the supplies as signal pins
        if name in SUPPLIES + (GROUND,):
            continue
        if name not in ports:
            fail(f"pin {name} of {lib_path} has no line in {ports_path}")
        direction, supply, inside, outside = ports[name]
        seen.add(name)
        related = [f'{indent}  related_power_pin : "{supply}";', f'{indent}  related_ground_pin : "{GROUND}";']
        place = next((i for i, text in enumerate(block) if re.match(r"^\s*direction\s*:", text)), 0)
        block = block[:place + 1] + related + block[place + 1:]
        # The timing model gives an output's table over the load of the
        # block and the chip together, and its pin the inside load as
        # capacitance. Its delay at the inside load alone is the routed
        # arrival, which already holds the constraints' port load, so the
        # table moves by the inside load less that. The chip then reads it
        # at its own load, and the pin has no capacitance.
        if direction == "output" and inside > 0:
            block = shift_tables(block, inside - outside, name)
        out.extend(block)

    if voltage is None:
        fail(f"no nom_voltage in {lib_path}")
    missing = sorted(set(ports) - seen)
    if missing:
        fail(f"{len(missing)} ports have no pin in {lib_path}, first {', '.join(missing[:4])}")
    open(out_path, "w").write("\n".join(out))
    moved = sum(1 for direction, _, inside, _ in ports.values() if direction == "output" and inside > 0)
    print(f"liberty_supplies: {len(seen)} pins related to their supplies, {moved} output tables moved by their inside load")


if __name__ == "__main__":
    main()
