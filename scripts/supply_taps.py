#!/usr/bin/env python3
# ==============================================================
# supply_taps.py   Supply pins of the routed DEF, with places
# ==============================================================
"""List the supply pins of a routed DEF: net, layer, centre and size of each tap.

usage: supply_taps.py DEF OUTPUT
"""

import re
import sys


def fail(message):
    sys.exit(f"supply_taps: {message}")


def read_def(path):
    units = None
    outline = []
    regions = {}
    pins_text = []
    section = None
    try:
        with open(path) as layout:
            for line in layout:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        units = int(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    elif line.startswith("REGIONS"):
                        section = "regions"
                    elif line.startswith("PINS"):
                        section = "pins"
                elif section == "regions":
                    if line.startswith("END REGIONS"):
                        section = None
                    else:
                        match = re.match(r"\s*-\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                        if match:
                            regions[match.group(1)] = tuple(int(value) for value in match.groups()[1:])
                elif section == "pins":
                    if line.startswith("END PINS"):
                        break
                    pins_text.append(line)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    if units is None or len(outline) < 4:
        fail(f"{path} has no units or outline")
    if not pins_text:
        fail(f"{path} has no PINS section")
    return units, outline, regions, "".join(pins_text)


def supply_taps(pins_text):
    taps = []
    for pin in ("\n" + pins_text).split("\n    - ")[1:]:
        header = re.match(r"(\S+)\s+\+\s+NET\s+(\S+)", pin)
        use = re.search(r"\+\s+USE\s+(\S+)", pin)
        if not header or not use or use.group(1) not in ("POWER", "GROUND"):
            continue
        net = header.group(2)
        for port in re.split(r"\+\s+PORT", pin)[1:] or [pin]:
            shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", port)
            if not shape or not place:
                fail(f"supply pin {header.group(1)} has a port without a shape or a place")
            layer = shape.group(1)
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            x, y = int(place.group(1)), int(place.group(2))
            if place.group(3) not in ("N", "S", "FN", "FS"):
                x0, y0, x1, y1 = y0, x0, y1, x1
            taps.append((net, layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2, abs(x1 - x0), abs(y1 - y0)))
    return taps


def place_of(x, y, outline, regions):
    for name, (x0, y0, x1, y1) in regions.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"{name} region"
    # The notch's inner corner is the one outline point inside the box
    xs = [point[0] for point in outline]
    ys = [point[1] for point in outline]
    inner = [p for p in outline if min(xs) < p[0] < max(xs) and min(ys) < p[1] < max(ys)]
    if len(inner) != 1:
        return "core"
    notch_x, notch_y = inner[0]
    if y < notch_y:
        return "lower arm"
    if x < notch_x:
        return "upper arm"
    return "notch"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, output = sys.argv[1:]
    units, outline, regions, pins_text = read_def(path)
    taps = supply_taps(pins_text)
    if not taps:
        fail(f"{path} has no supply pins")
    with open(output, "w") as out:
        out.write(f"Supply taps of {path}\n")
        out.write(f"{'net':<7}  {'layer':<9}  {'x um':>8}  {'y um':>8}  {'w um':>6}  {'h um':>6}  place\n")
        for net, layer, x, y, width, height in sorted(taps, key=lambda tap: (tap[0], -tap[3], tap[2])):
            out.write(f"{net:<7}  {layer:<9}  {x / units:>8.1f}  {y / units:>8.1f}  {width / units:>6.1f}  "
                      f"{height / units:>6.1f}  {place_of(x, y, outline, regions)}\n")
        counts = {}
        for tap in taps:
            counts[tap[0]] = counts.get(tap[0], 0) + 1
        out.write(", ".join(f"{net} {count} taps" for net, count in sorted(counts.items())) + "\n")
    print(open(output).read(), end="")


if __name__ == "__main__":
    main()
