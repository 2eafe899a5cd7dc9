#!/usr/bin/env python3
# ==============================================================
# clock_table.py   Clock report table from the per-corner rows
# ==============================================================
"""Join the rows of clock_report.tcl into one table and check it against the routed report.

usage: clock_table.py LAYOUT ROUTED_REPORT OUTPUT ROWS...
"""

import re
import sys

CORNERS = ("slow", "typ", "fast")
GROUPS = (("all", "all sinks"), ("registers", "registers"), ("sram", "SRAM clock pins"),
          ("PD_AON", "PD_AON"), ("PD_SW", "PD_SW"), ("port", "port registers"))

# The routed report prints its mean to the picosecond
AGREEMENT_NS = 0.0006


def fail(message):
    sys.exit(f"clock_table: {message}")


def read_rows(paths):
    rows = {}
    extras = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        if len(lines) < 2:
            fail(f"{path} holds no rows")
        for line in lines:
            if line.startswith("#"):
                continue
            words = line.split()
            clock, mode, corner, group = words[:4]
            if group in ("offset", "stopped", "region_mismatch", "unannotated"):
                extras[(clock, mode, corner, group)] = words[4:]
            else:
                rows[(clock, mode, corner, group)] = words[4:]
    return rows, extras


def routed_mean(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read the routed report: {error}")
    match = re.search(r"core_clk registers' mean arrival ([\d.]+) ns at the slow corner", text)
    if not match:
        fail(f"{path} has no line of the registers' mean arrival")
    return float(match.group(1))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    layout, routed, output = sys.argv[1:4]
    rows, extras = read_rows(sys.argv[4:])
    clocks = sorted({key[0] for key in rows})
    modes = [mode for mode in ("func", "powerdown", "shift") if any(key[1] == mode for key in rows)]
    for clock in clocks:
        for mode in modes:
            for corner in CORNERS:
                if (clock, mode, corner, "all") not in rows:
                    fail(f"no rows for {clock} in {mode} mode at the {corner} corner")

    register_mean = float(rows[("core_clk", "func", "slow", "registers")][2])
    expected = routed_mean(routed)
    if abs(register_mean - expected) > AGREEMENT_NS:
        fail(f"core_clk registers' mean {register_mean:.4f} ns differs from the routed report's {expected:.3f} ns")

    lines = [f"Clock insertion delay and skew of {layout}",
             "Arrival of each sink's active edge, midway between early and late, in ns from the clock port.",
             "Skew is the latest sink less the earliest. Port registers have a timed path from an input",
             "or to an output in the mode; their offset is the largest distance from the registers' mean.",
             f"core_clk registers' mean at the slow corner in func mode: {register_mean:.4f} ns,"
             f" routed report {expected:.3f} ns", ""]
    for clock in clocks:
        for mode in modes:
            lines.append(f"{clock}, {mode} mode")
            lines.append(f"  {'group':<16} {'corner':<6} {'sinks':>6} {'min':>7} {'mean':>7} {'max':>7} {'skew':>7}")
            for group, label in GROUPS:
                for corner in CORNERS:
                    values = rows.get((clock, mode, corner, group))
                    if values is None:
                        continue
                    count = int(values[0])
                    name = label if corner == CORNERS[0] else ""
                    if count == 0:
                        lines.append(f"  {name:<16} {corner:<6} {0:>6} {'-':>7} {'-':>7} {'-':>7} {'-':>7}")
                        continue
                    low, mean, high, skew = (float(value) for value in values[1:5])
                    lines.append(f"  {name:<16} {corner:<6} {count:>6} {low:>7.3f} {mean:>7.3f} {high:>7.3f} {skew:>7.3f}")
            for corner in CORNERS:
                offset, pin = extras[(clock, mode, corner, "offset")]
                lines.append(f"  port registers' offset at {corner:<4} {float(offset):.3f} ns at {pin}")
            stopped = [int(extras[(clock, mode, corner, "stopped")][0]) for corner in CORNERS]
            if any(stopped):
                lines.append(f"  clock pins without a clock in this mode: {max(stopped)}")
            lines.append("")
    mismatch = max(int(value[0]) for key, value in extras.items() if key[3] == "region_mismatch")
    lines.append(f"Registers whose region disagrees with their UPF domain: {mismatch}")
    with open(output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
