#!/usr/bin/env python3
# ==============================================================
# ir_rows.py   Static drop rows of the integration notes
# ==============================================================
"""Print the static drop table of each rail from sign-off's ir results.

usage: ir_rows.py SIGNOFF_OUT UPF RUN
"""

import csv
import os
import re
import sys

RAILS = ("VDD", "VDD_SW", "VSS")
TARGET_PERCENT = 2.0
PEAK_FACTOR = 1.25


def fail(message):
    sys.exit(f"ir_rows: {message}")


def supply_volts(upf_path):
    try:
        text = open(upf_path).read()
    except OSError as error:
        fail(f"cannot read the UPF: {error}")
    volts = {}
    for port, state in re.findall(r"add_port_state\s+(\S+)\s+((?:-state\s+\{[^}]*\}\s*)+)", text):
        for _, value in re.findall(r"-state\s+\{(\S+)\s+([\d.]+)\}", state):
            volts.setdefault(port, float(value))
    return volts


def worst_drop(path, nominal):
    worst = None
    count = 0
    try:
        with open(path, newline="") as table:
            for record in csv.DictReader(table):
                drop = abs(float(record["Voltage"]) - nominal)
                count += 1
                if worst is None or drop > worst[0]:
                    worst = (drop, record["Instance"], record["X location"], record["Y location"])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except (KeyError, ValueError) as error:
        fail(f"{path} is not a voltage table of instance, place and voltage: {error}")
    if not count:
        fail(f"{path} holds no node")
    return worst, count


def cell(percent, supply):
    return f"{percent:.3f}% ({percent / 100 * supply * 1000:.2f} mV)"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    out, upf, run = sys.argv[1:]
    if not run:
        fail("name the sign-off run")
    if not os.path.isdir(os.path.join(out, "ir")):
        fail(f"{out} has no ir folder of a sign-off run")
    volts = supply_volts(upf)

    rows = []
    notes = []
    for rail in RAILS:
        if rail not in volts:
            fail(f"the UPF gives no voltage for {rail}")
        # A ground rail's drop is counted against the supply voltage
        supply = volts[rail] if volts[rail] > 0 else max(volts.values())
        path = os.path.join(out, "ir", f"{rail}.voltage.csv")
        (drop, instance, x, y), count = worst_drop(path, volts[rail])
        percent = drop / supply * 100
        peak = percent * PEAK_FACTOR
        left = TARGET_PERCENT - peak
        rows.append((rail, f"{TARGET_PERCENT:g}% at {PEAK_FACTOR:g} times", cell(percent, supply), cell(peak, supply),
                     cell(left, supply)))
        notes.append(f"{rail}: worst of {count} nodes at {instance} ({x}, {y}) um")

    header = ("Rail", "Target", "Drop at workload", f"Drop at {PEAK_FACTOR:g} times", "Left for the chip's grid")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"Static drop of each rail at its taps, {run} ({out})")
    print()
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for note in notes:
        print(note)


if __name__ == "__main__":
    main()
