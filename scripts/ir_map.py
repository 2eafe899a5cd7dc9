#!/usr/bin/env python3
# ==============================================================
# ir_map.py   Static IR-drop map of each rail, from sign-off
# ==============================================================
"""Draw each rail's static IR drop from sign-off's ir results.

usage: ir_map.py SIGNOFF_OUT UPF RUN IMAGE_DIR
"""

import csv
import os
import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Polygon, Rectangle

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import supply_taps  # noqa: E402

RAILS = ("VDD", "VDD_SW", "VSS")
BIN_UM = 15.0
WIDTH_PX = 1000


def fail(message):
    sys.exit(f"ir_map: {message}")


def supply_volts(upf_path):
    try:
        text = open(upf_path).read()
    except OSError as error:
        fail(f"cannot read the UPF: {error}")
    volts = {}
    for port, state in re.findall(r"add_port_state\s+(\S+)\s+((?:-state\s+\{[^}]*\}\s*)+)", text):
        for name, value in re.findall(r"-state\s+\{(\S+)\s+([\d.]+)\}", state):
            volts.setdefault(port, float(value))
    return volts


def read_voltages(path):
    xs, ys, volts = [], [], []
    try:
        with open(path, newline="") as table:
            reader = csv.DictReader(table)
            for record in reader:
                xs.append(float(record["X location"]))
                ys.append(float(record["Y location"]))
                volts.append(float(record["Voltage"]))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    except (KeyError, ValueError) as error:
        fail(f"{path} is not a voltage table of node, place and voltage: {error}")
    if not volts:
        fail(f"{path} holds no node")
    return np.array(xs), np.array(ys), np.array(volts)


def drop_map(xs, ys, drops, width_um, height_um):
    """Worst drop of each bin, NaN where no node lies."""
    columns = int(np.ceil(width_um / BIN_UM))
    rows = int(np.ceil(height_um / BIN_UM))
    column = np.clip((xs / BIN_UM).astype(int), 0, columns - 1)
    row = np.clip((ys / BIN_UM).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -np.inf)
    np.maximum.at(grid, row * columns + column, drops)
    grid[np.isinf(grid)] = np.nan
    return grid.reshape(rows, columns)


def draw(rail, nominal, reference, voltages, layout, run, image):
    units, outline, regions, pins_text = layout
    xs, ys, volts = voltages
    drops = np.abs(volts - nominal) * 1000.0
    outline_um = [(x / units, y / units) for x, y in outline]
    width_um = max(point[0] for point in outline_um)
    height_um = max(point[1] for point in outline_um)
    grid = drop_map(xs, ys, drops, width_um, height_um)

    worst = int(np.argmax(drops))
    figure, axes = plt.subplots(figsize=(WIDTH_PX / 100, WIDTH_PX / 100 * 0.74), dpi=100)
    axes.set_facecolor("#d9d9d9")
    shown = axes.imshow(grid, origin="lower", extent=(0, grid.shape[1] * BIN_UM, 0, grid.shape[0] * BIN_UM),
                        cmap="inferno_r", vmin=0.0, vmax=max(drops.max(), 1e-3), interpolation="nearest")
    axes.add_patch(Polygon(outline_um, closed=True, fill=False, edgecolor="black", linewidth=1.2))

    for name, (x0, y0, x1, y1) in regions.items():
        axes.add_patch(Rectangle((x0 / units, y0 / units), (x1 - x0) / units, (y1 - y0) / units,
                                 fill=False, edgecolor="#1f77b4", linewidth=1.0, linestyle="--"))
        axes.text(x0 / units + 10, y0 / units + 15, name, color="#1f77b4", fontsize=9)

    taps = [tap for tap in supply_taps.supply_taps(pins_text) if tap[0] == rail]
    if not taps:
        fail(f"the layout has no supply pin of {rail}")
    for _, _, x, y, _, _ in taps:
        axes.plot(x / units, y / units, marker="s", markersize=7, markerfacecolor="#2ca02c",
                  markeredgecolor="black", linestyle="none")
    axes.plot(xs[worst], ys[worst], marker="x", markersize=10, markeredgewidth=2, color="#1f77b4")
    axes.annotate(f"worst {drops[worst]:.2f} mV", (xs[worst], ys[worst]), xytext=(12, -14),
                  textcoords="offset points", color="#1f77b4", fontsize=9)

    inner = [p for p in outline_um if 0 < p[0] < width_um and 0 < p[1] < height_um]
    if inner:
        axes.text((inner[0][0] + width_um) / 2, (inner[0][1] + height_um) / 2, "notch\n(not part of the block)",
                  ha="center", va="center", color="#555555", fontsize=10)

    axes.set_xlim(0, width_um)
    axes.set_ylim(0, height_um)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    percent = drops.max() / (1000.0 * reference) * 100
    axes.set_title(f"{rail} static IR drop, {run}: worst {drops.max():.2f} mV ({percent:.2f}% of "
                   f"{reference:.2f} V), mean {drops.mean():.2f} mV, {len(drops)} nodes", fontsize=11)
    bar = figure.colorbar(shown, ax=axes, fraction=0.035, pad=0.02)
    bar.set_label(f"worst drop in each {BIN_UM:.0f} um bin (mV)")
    figure.text(0.01, 0.01, f"Generated by scripts/ir_map.py from sign-off's ir results of {run}. "
                "Green squares are the rail's TopMetal2 taps; grey holds no node of the rail.", fontsize=8, color="#444444")
    figure.tight_layout(rect=(0, 0.03, 1, 1))
    figure.savefig(image, dpi=100)
    plt.close(figure)
    print(f"ir_map: {image}, {rail} worst {drops.max():.2f} mV at ({xs[worst]:.1f}, {ys[worst]:.1f})")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    out, upf, run, image_dir = sys.argv[1:]
    if not os.path.isdir(os.path.join(out, "ir")):
        fail(f"{out} has no ir folder of a sign-off run")
    volts = supply_volts(upf)
    layout = supply_taps.read_def(os.path.join(out, "layout", "final.def"))
    for rail in RAILS:
        if rail not in volts:
            fail(f"the UPF gives no voltage for {rail}")
        voltages = read_voltages(os.path.join(out, "ir", f"{rail}.voltage.csv"))
        # A ground rail's drop is counted against the supply voltage
        reference = volts[rail] if volts[rail] > 0 else max(volts.values())
        draw(rail, volts[rail], reference, voltages, layout, run, os.path.join(image_dir, f"ir_{rail}.png"))


if __name__ == "__main__":
    main()
