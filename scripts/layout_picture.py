#!/usr/bin/env python3
# ==============================================================
# layout_picture.py   Picture of the routed layout by domain
# ==============================================================
"""Draw a routed DEF: standard cells coloured by region, SRAMs outlined, signal wires faint.

usage: layout_picture.py [--new TEXT] DEF IMAGE TITLE LEF...

With --new, cells whose name holds TEXT (an ECO's new cells) are drawn in
a colour of their own.
"""

import re
import sys

import matplotlib
matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy as np
from matplotlib.patches import Patch, Polygon, Rectangle
from PIL import Image

WIDTH_PX = 1000
BACKGROUND = np.array([0.09, 0.10, 0.12])
NOTCH = "#d8d8d8"
DOMAIN_COLOURS = {"PD_SW": np.array([0.25, 0.56, 0.85]), "PD_AON": np.array([0.96, 0.62, 0.16])}
NEW_COLOUR = np.array([0.90, 0.20, 0.25])
WIRE_COLOUR = np.array([0.85, 0.85, 0.85])
# Physical-only cells carry no logic and would fill every row
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|tap)")

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    sys.exit(f"layout_picture: {message}")


def macro_sizes(lef_paths):
    sizes = {}
    blocks = set()
    macro = None
    for path in lef_paths:
        try:
            lef = open(path)
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        with lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"] and words[1] == "BLOCK":
                    blocks.add(macro)
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no macro sizes in the LEF files")
    return sizes, blocks


def read_layout(path):
    units = None
    outline = []
    components = []
    regions = {}
    horizontal = []
    vertical = []
    section = None
    try:
        layout = open(path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with layout:
        for line in layout:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("REGIONS"):
                    section = "regions"
                elif line.startswith("NETS"):
                    section = "nets"
            elif section == "regions":
                if line.startswith("END REGIONS"):
                    section = None
                    continue
                match = re.match(r"\s*-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", line)
                if match:
                    corners = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                    regions[match.group(1)] = corners
            elif section == "components":
                if line.startswith("END COMPONENTS"):
                    section = None
                    continue
                words = line.split()
                if len(words) < 3 or words[0] != "-":
                    continue
                place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if not place:
                    continue
                region = re.search(r"\+\s+REGION\s+(\S+)", line)
                components.append((words[2], int(place.group(1)), int(place.group(2)), place.group(3),
                                   region.group(1) if region else "", words[1]))
            elif section == "nets":
                if line.startswith("END NETS"):
                    break
                stripped = line.lstrip()
                if not (stripped.startswith("+ ROUTED") or stripped.startswith("NEW")):
                    continue
                last = None
                for x, y in POINT.findall(line):
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                    if last is not None:
                        if y == last[1] and x != last[0]:
                            horizontal.append((min(x, last[0]), max(x, last[0]), y))
                        elif x == last[0] and y != last[1]:
                            vertical.append((min(y, last[1]), max(y, last[1]), x))
                    last = (x, y)
    if units is None or len(outline) < 4 or not components:
        fail(f"{path} has no units, outline or components")
    return units, outline, regions, components, np.array(horizontal, dtype=float).reshape(-1, 3), \
        np.array(vertical, dtype=float).reshape(-1, 3)


def coverage(segments, scale, along, across):
    """Pixels covered by wires running along one axis, counted per pixel."""
    counts = np.zeros((across, along + 1))
    if len(segments):
        start = np.clip((segments[:, 0] * scale).astype(int), 0, along - 1)
        end = np.clip((segments[:, 1] * scale).astype(int), 0, along - 1)
        line = np.clip((segments[:, 2] * scale).astype(int), 0, across - 1)
        np.add.at(counts, (line, start), 1)
        np.add.at(counts, (line, end + 1), -1)
    return np.cumsum(counts, axis=1)[:, :along]


def smooth(values, reach=1):
    """Mean over a square of 2 * reach + 1 pixels, which keeps the picture calm and small."""
    padded = np.pad(values, reach, mode="edge")
    total = np.zeros_like(values)
    size = 2 * reach + 1
    for row in range(size):
        for column in range(size):
            total += padded[row:row + values.shape[0], column:column + values.shape[1]]
    return total / size ** 2


def main():
    arguments = sys.argv[1:]
    new_text = None
    if arguments[:1] == ["--new"]:
        new_text, arguments = arguments[1], arguments[2:]
        DOMAIN_COLOURS["new"] = NEW_COLOUR
    if len(arguments) < 4:
        sys.exit(__doc__)
    def_path, image, title = arguments[:3]
    sizes, blocks = macro_sizes(arguments[3:])
    units, outline, regions, components, horizontal, vertical = read_layout(def_path)

    width_um = max(x for x, _ in outline) / units
    height_um = max(y for _, y in outline) / units
    scale = WIDTH_PX / width_um
    columns, rows = WIDTH_PX, int(round(height_um * scale))

    # Cell area of each domain in each pixel. A row is 1.05 pixels high,
    # so each cell's area is split between the pixel rows it overlaps,
    # or the rows would beat against the pixels in stripes.
    cells = {domain: [] for domain in DOMAIN_COLOURS}
    macros = []
    missing = set()
    new_cells = 0
    for master, x, y, orient, region, name in components:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if master in blocks:
            macros.append((x / units, y / units, cell_width, cell_height))
            continue
        if PHYSICAL.match(master):
            continue
        domain = "PD_AON" if region == "PD_AON" else "PD_SW"
        if new_text and new_text in name:
            domain = "new"
            new_cells += 1
        cells[domain].append((x / units, y / units, cell_width, cell_height))
    if missing:
        fail(f"no LEF size for {len(missing)} masters, such as {sorted(missing)[0]}")

    area = {}
    for domain, boxes in cells.items():
        area[domain] = np.zeros((rows + 1, columns + 1))
        if not boxes:
            continue
        x, y, cell_width, cell_height = (np.array(values) * scale for values in zip(*boxes))
        column = np.clip((x + cell_width / 2).astype(int), 0, columns - 1)
        low = np.clip(y.astype(int), 0, rows - 1)
        share = np.clip((low + 1 - y) / cell_height, 0, 1)
        cell_area = cell_width * cell_height / scale ** 2
        np.add.at(area[domain], (low, column), cell_area * share)
        np.add.at(area[domain], (low + 1, column), cell_area * (1 - share))
        area[domain] = area[domain][:rows, :columns]

    pixel_area = (1 / scale) ** 2
    picture = np.tile(BACKGROUND, (rows, columns, 1))
    for domain, colour in DOMAIN_COLOURS.items():
        fill = np.clip(smooth(area[domain], 2) / pixel_area, 0, 1)
        fill = (np.round(fill * 8) / 8)[..., None]
        picture = picture * (1 - fill) + colour * fill

    wires = coverage(horizontal / units, scale, columns, rows) + coverage(vertical / units, scale, rows, columns).T
    faint = np.round(np.clip(smooth(wires, 2) / 40.0, 0, 0.5) * 10)[..., None] / 10
    picture = picture * (1 - faint) + WIRE_COLOUR * faint

    figure = plt.figure(figsize=(WIDTH_PX / 100, (rows + 70) / 100), dpi=100)
    axes = figure.add_axes((0, 70 / (rows + 70), 1, rows / (rows + 70)))
    axes.imshow(picture, origin="lower", extent=(0, width_um, 0, height_um), interpolation="nearest")
    box = [(0, 0), (width_um, 0), (width_um, height_um), (0, height_um)]
    axes.add_patch(Polygon(box, closed=True, facecolor=NOTCH, edgecolor="none"))
    axes.add_patch(Polygon([(x / units, y / units) for x, y in outline], closed=True,
                           facecolor="none", edgecolor="black", linewidth=1.0))
    # The notch is what the box holds outside the L, drawn over the image
    axes.images[0].set_zorder(2)
    axes.images[0].set_clip_path(Polygon([(x / units, y / units) for x, y in outline], closed=True,
                                         transform=axes.transData))
    inner = [(x / units, y / units) for x, y in outline
             if 0 < x / units < width_um and 0 < y / units < height_um]
    if inner:
        axes.text((inner[0][0] + width_um) / 2, (inner[0][1] + height_um) / 2, "notch", ha="center",
                  va="center", color="#555555", fontsize=12)
    for x, y, macro_width, macro_height in macros:
        axes.add_patch(Rectangle((x, y), macro_width, macro_height, facecolor="#4a4f57", edgecolor="white",
                                 linewidth=0.8, zorder=3))
    for name, (x0, y0, x1, y1) in regions.items():
        axes.add_patch(Rectangle((x0 / units, y0 / units), (x1 - x0) / units, (y1 - y0) / units, fill=False,
                                 edgecolor=DOMAIN_COLOURS["PD_AON"], linewidth=1.2, linestyle="--", zorder=4))
    axes.set_xlim(0, width_um)
    axes.set_ylim(0, height_um)
    axes.axis("off")

    legend = [Patch(color=DOMAIN_COLOURS["PD_SW"], label="PD_SW cells"),
              Patch(color=DOMAIN_COLOURS["PD_AON"], label="PD_AON cells"),
              Patch(facecolor="#4a4f57", edgecolor="black", label=f"SRAM ({len(macros)})"),
              Patch(color="#9a9a9a", label="signal wires")]
    if new_text:
        legend.insert(2, Patch(color=NEW_COLOUR, label=f"ECO cells ({new_cells})"))
    figure.legend(handles=legend, loc="lower left", ncol=4 if len(legend) <= 4 else 3, frameon=False, fontsize=10,
                  bbox_to_anchor=(0.0, 0.0))
    figure.text(0.99, 0.02, f"{title}, {width_um:.0f} x {height_um:.0f} um\ndrawn by scripts/layout_picture.py",
                ha="right", va="bottom", fontsize=9, color="#333333")
    # A palette of 128 colours keeps the README's picture to a few hundred kB
    figure.canvas.draw()
    rendered = Image.fromarray(np.asarray(figure.canvas.buffer_rgba())[..., :3])
    rendered.quantize(colors=128, method=Image.Quantize.MEDIANCUT).save(image, optimize=True)
    plt.close(figure)
    print(f"layout_picture: {image}, {len(components)} components, {len(macros)} SRAMs, "
          f"{len(horizontal) + len(vertical)} wire segments")


if __name__ == "__main__":
    main()
