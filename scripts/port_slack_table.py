#!/usr/bin/env python3
# ==============================================================
# port_slack_table.py   Port slack table from the per-session rows
# ==============================================================
"""Join the rows of port_slack.tcl into one table of worst slack by port group.

usage: port_slack_table.py LAYOUT OUTPUT ROWS...
"""

import sys

MODES = ("func", "powerdown")
CORNERS = ("slow", "fast")
SIDES = ("setup", "hold")


def fail(message):
    sys.exit(f"port_slack_table: {message}")


def read_rows(paths):
    rows = {}
    order = []
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        found = 0
        for line in lines:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 7:
                fail(f"{path}: not a row of port slack: {line}")
            group, mode, corner, ports, side, slack, pin = words
            rows[(group, mode, corner, side)] = (int(ports), slack, pin)
            if group not in order:
                order.append(group)
            found += 1
        if not found:
            fail(f"{path} holds no rows")
    return rows, order


def shown(slack):
    return slack if slack == "none" else f"{float(slack):+.3f}"


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    layout, output = sys.argv[1:3]
    rows, groups = read_rows(sys.argv[3:])
    for group in groups:
        for mode in MODES:
            for corner in CORNERS:
                for side in SIDES:
                    if (group, mode, corner, side) not in rows:
                        fail(f"no {side} row for {group} in {mode} mode at the {corner} corner")

    lines = [f"Worst port slack by group of {layout}, in ns",
             "Routed SPEF of each corner, one timing session a mode and corner; none: no timed path.",
             "",
             f"{'group':<16} {'ports':>5}  {'mode':<9}  {'setup slow':>10} {'setup fast':>10}"
             f"  {'hold slow':>9} {'hold fast':>9}"]
    for group in groups:
        for mode in MODES:
            count = rows[(group, mode, "slow", "setup")][0]
            figures = [shown(rows[(group, mode, corner, side)][1]) for side in SIDES for corner in CORNERS]
            lines.append(f"{group:<16} {count:>5}  {mode:<9}  {figures[0]:>10} {figures[1]:>10}"
                         f"  {figures[2]:>9} {figures[3]:>9}")

    lines += ["", "Register pin of the worst path, setup at slow and hold at fast"]
    for group in groups:
        for mode in MODES:
            setup_pin = rows[(group, mode, "slow", "setup")][2]
            hold_pin = rows[(group, mode, "fast", "hold")][2]
            lines.append(f"{group:<16} {mode:<9}  {setup_pin}  {hold_pin}")

    text = "\n".join(lines) + "\n"
    with open(output, "w") as table:
        table.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
