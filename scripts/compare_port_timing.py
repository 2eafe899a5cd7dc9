#!/usr/bin/env python3
# ==============================================================
# compare_port_timing.py   Liberty port timing against routed timing
# ==============================================================
"""Usage:
  compare_port_timing.py clocks VIEW.sdc
  compare_port_timing.py compare --sdc VIEW.sdc --run NAME --out TABLE.rst
                         CORNER=TOP.CORNER.lib,ROUTED.txt ...

The first form lists the ports with an input or output delay and their
clock, for scripts/port_timing.tcl. The second writes the table and
exits 1 when a figure differs by more than the limit, or is missing on
one side.
"""
import argparse
import bisect
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty_read  # noqa: E402

TOP = "medano_xcd"
LIMIT_PS = 10.0
CORNER_ORDER = ("slow", "typ", "fast")

KINDS = {
    "setup": ("input", "setup_rising"),
    "hold": ("input", "hold_rising"),
    "clock_to_out_max": ("output", "rising_edge"),
}
KIND_TITLES = {"setup": "setup", "hold": "hold", "clock_to_out_max": "clock to out"}


# --------------------------------------------------------------
# Constraints of the views
# --------------------------------------------------------------
def sdc_lines(path):
    return open(path).read().replace("\\\n", " ").split("\n")


def get_ports(text):
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", text)
    if not match:
        return []
    return (match.group(1) or match.group(2)).split()


def port_clocks(path):
    clocks = {}
    for line in sdc_lines(path):
        match = re.match(r"\s*set_(input|output)_delay\b(.*)$", line)
        if not match:
            continue
        clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\]|(\S+))", match.group(2))
        if clock:
            for port in get_ports(match.group(2)):
                clocks[port] = clock.group(1) or clock.group(2)
    return clocks


def port_loads(path):
    loads = {}
    for line in sdc_lines(path):
        match = re.match(r"\s*set_load\b(.*)$", line)
        if not match:
            continue
        value = [word for word in match.group(1).split() if re.match(r"^-?\d+(\.\d+)?(e-?\d+)?$", word)]
        if value:
            for port in get_ports(match.group(1)):
                loads[port] = float(value[0])
    return loads


# --------------------------------------------------------------
# Liberty figures
# --------------------------------------------------------------
def interpolate(index, values, point):
    if not index:
        return values[0]
    if len(index) == 1:
        return values[0]
    position = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    x0, x1 = index[position - 1], index[position]
    y0, y1 = values[position - 1], values[position]
    return y0 + (y1 - y0) * (point - x0) / (x1 - x0)


def liberty_figures(path, loads):
    library = liberty_read.read(path)
    unit = library.attrs.get("time_unit", "1ns")
    scale = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 0.1}.get(unit)
    if scale is None:
        raise liberty_read.LibertyError(f"time unit {unit} of {path} is not known")
    cell = library.find("cell", TOP)[0]
    templates = {group.name: liberty_read.table_values(group)[1] for group in library.find("lu_table_template")}
    figures = {}
    for name, (pin, bus) in liberty_read.pins_of(cell, library).items():
        for timing in liberty_read.timings(pin, bus):
            kind = timing.attrs.get("timing_type")
            related = timing.attrs.get("related_pin")
            for figure, (_, timing_type) in KINDS.items():
                if kind != timing_type:
                    continue
                values = []
                for table in timing.groups:
                    if table.kind not in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                        continue
                    numbers, index = liberty_read.table_values(table)
                    if not numbers:
                        continue
                    index = index or templates.get(table.name, [])
                    values.append(interpolate(index, numbers, loads.get(name, 0.0)) * scale)
                if values:
                    figures[(name, figure, related)] = max(values)
    return figures


def routed_figures(path):
    figures = {}
    header = ""
    for line in open(path):
        if line.startswith("#"):
            header = header or line[1:].strip()
            continue
        words = line.split()
        if len(words) == 4 and words[1] in KINDS:
            figures[(words[0], words[1], words[2])] = None if words[3] == "none" else float(words[3])
    return figures, header


# --------------------------------------------------------------
# Table
# --------------------------------------------------------------
def rst_table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def bit_key(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or -1)


def compare(args):
    clocks = port_clocks(args.sdc)
    loads = port_loads(args.sdc)
    if not clocks:
        sys.exit(f"compare_port_timing: no input or output delay in {args.sdc}")
    corners = {}
    for item in args.corners:
        corner, _, paths = item.partition("=")
        lib, _, routed = paths.partition(",")
        if corner not in CORNER_ORDER or not lib or not routed:
            sys.exit(f"compare_port_timing: cannot read '{item}' (CORNER=LIB,ROUTED)")
        for path in (lib, routed):
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                print(f"compare-port-timing: FAIL, input {path} is missing or empty")
                sys.exit(1)
        corners[corner] = (lib, routed)
    order = [corner for corner in CORNER_ORDER if corner in corners]

    view = {}
    routed = {}
    headers = {}
    for corner in order:
        lib, routed_path = corners[corner]
        view[corner] = liberty_figures(lib, loads)
        routed[corner], header = routed_figures(routed_path)
        headers[corner] = re.sub(r"SPEF (/\S+)", lambda match: "SPEF " + os.path.basename(match.group(1)), header)

    # One row a port and figure, the port's clock from the constraints
    rows = []
    flagged = []
    missing = []
    largest = {}
    for port in sorted(clocks, key=bit_key):
        clock = clocks[port]
        for figure in KINDS:
            keys = [(port, figure, clock)]
            if not any(key in routed[corner] for corner in order for key in keys):
                continue
            row = [f"``{port}``", KIND_TITLES[figure]]
            marks = []
            for corner in order:
                key = keys[0]
                model = view[corner].get(key)
                reference = routed[corner].get(key)
                if model is None and reference is None:
                    row += ["--", "--", ""]
                    continue
                if model is None or reference is None:
                    row += ["--" if model is None else f"{model:.3f}", "--" if reference is None else f"{reference:.3f}", "?"]
                    missing.append(f"{port} {figure} {corner}: {'no arc in the view' if model is None else 'no routed path'}")
                    marks.append(f"{corner} missing")
                    continue
                difference = (model - reference) * 1000
                row += [f"{model:.3f}", f"{reference:.3f}", f"{difference:+.0f}"]
                largest[(corner, figure)] = max(largest.get((corner, figure), 0.0), abs(difference))
                if abs(difference) > LIMIT_PS:
                    marks.append(corner)
                    flagged.append((port, figure, corner, difference))
            row.append(", ".join(marks) if marks else "")
            rows.append(row)

    # Summary by corner and figure
    summary = []
    for corner in order:
        for figure in KINDS:
            count = sum(1 for key in routed[corner] if key[1] == figure and key[0] in clocks and routed[corner][key] is not None)
            over = sum(1 for item in flagged if item[1] == figure and item[2] == corner)
            summary.append([corner, KIND_TITLES[figure], str(count), f"{largest.get((corner, figure), 0.0):.0f}", str(over)])

    title = "Medano-XCD: Liberty port timing against routed timing"
    lines = [
        ".. Generated by scripts/compare_port_timing.py (make check-view-timing); do not edit.",
        "",
        "=" * len(title),
        title,
        "=" * len(title),
        "",
        ".. sectnum::",
        "",
        "Comparison",
        "==========",
        "",
        *textwrap.wrap(
            f"The port timing of the Liberty views is set against the routed layout's own timing of the "
            f"same port paths at each corner, on the layout of {args.run}. A figure is flagged where the "
            f"two differ by more than {LIMIT_PS:.0f} ps or where one side has none.", 76),
        "",
        *textwrap.wrap(
            "The routed figures are timed by ``scripts/port_timing.tcl`` in one session a corner, as the "
            "flow's routed report times the layout: the platform's cell Liberty, the kit's SRAM views and "
            "the SPEF of the corner, with the constraints of the func mode. Clock uncertainty, derating "
            "and the inputs' driving cell are left out, as a timing view leaves them to the chip's own "
            "timing. Setup and hold are given at the registers of the port's clock, relative to the "
            "clock edge at the clock port, and clock-to-output is the latest arrival at the output with "
            "the load of the constraints, at which the Liberty table is also read.", 76),
        "",
    ]
    for corner in order:
        lines.append(f"* {corner}: {headers[corner]}")
    lines += ["", "Summary", "=======", "", *textwrap.wrap(
        "The largest difference and the number of flagged figures are given below for each corner and "
        "figure.", 76), ""]
    lines += rst_table(["Corner", "Figure", "Ports", "Largest (ps)", "Flagged"], summary)
    lines += ["", "Ports", "=====", "", *textwrap.wrap(
        "Each port's figures are given below in ns, the difference (Liberty less routed) in ps.", 76), ""]
    header = ["Port", "Figure"]
    for corner in order:
        header += [f"{corner} Liberty", f"{corner} routed", "diff"]
    header.append("Flagged")
    lines += rst_table(header, rows)
    lines.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines))

    for corner in order:
        for figure in KINDS:
            over = [item for item in flagged if item[1] == figure and item[2] == corner]
            if over:
                worst = max(over, key=lambda item: abs(item[3]))
                print(f"FAIL    {corner} {KIND_TITLES[figure]}: {len(over)} ports differ by more than "
                      f"{LIMIT_PS:.0f} ps, worst {worst[0]} {worst[3]:+.0f} ps")
    for line in missing[:10]:
        print(f"FAIL    {line}")
    if len(missing) > 10:
        print(f"FAIL    {len(missing) - 10} more figures missing on one side")
    print(f"table written to {args.out}")
    if flagged or missing:
        print(f"check-view-timing: FAIL, {len(flagged)} figures differ by more than {LIMIT_PS:.0f} ps, "
              f"{len(missing)} missing on one side")
        sys.exit(1)
    print("check-view-timing: PASS")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("clocks")
    listing.add_argument("sdc")
    table = commands.add_parser("compare")
    table.add_argument("--sdc", required=True)
    table.add_argument("--run", required=True)
    table.add_argument("--out", required=True)
    table.add_argument("corners", nargs="+")
    args = parser.parse_args()
    if args.command == "clocks":
        clocks = port_clocks(args.sdc)
        if not clocks:
            sys.exit(f"compare_port_timing: no input or output delay in {args.sdc}")
        for port in sorted(clocks, key=bit_key):
            print(port, clocks[port])
    else:
        compare(args)


if __name__ == "__main__":
    main()
