#!/usr/bin/env python3
"""Clip the obstructions of a block's abstract LEF to its L-shaped outline.

Usage: lef_clip_notch.py BLOCK.lef BLOCK.def OUT.lef

The abstract writer gives a rectangular macro whose obstructions cover
the whole box, the notch included, where the neighbouring block sits.
The DEF's DIEAREA gives the L: six points, the notch at the upper right.
Each RECT of the OBS section is replaced by its parts inside the L, the
lower arm below the notch and the upper arm left of it; pins are left
as they are. Exits 1 if the DIEAREA is not such an L, or if the LEF has
no OBS section or a RECT that cannot be read.
"""
import re
import sys


def notch_corner(def_path):
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("DIEAREA"):
            points = [tuple(map(float, p)) for p in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            break
    else:
        sys.exit(f"lef_clip_notch: no DIEAREA in {def_path}")
    if len(points) != 6:
        sys.exit(f"lef_clip_notch: DIEAREA has {len(points)} points, not the six of an L")
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(xs) != 3 or len(ys) != 3 or (xs[1], ys[1]) not in points or (xs[2], ys[2]) in points:
        sys.exit("lef_clip_notch: DIEAREA is not an L with its notch at the upper right")
    return xs[1] / units, ys[1] / units


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    lef_path, def_path, out_path = sys.argv[1:]
    notch_x, notch_y = notch_corner(def_path)
    lines = open(lef_path).read().split("\n")
    out = []
    in_obs = False
    seen_obs = False
    clipped = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = seen_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        if in_obs and stripped.startswith("RECT"):
            match = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$", line)
            if not match:
                sys.exit(f"lef_clip_notch: cannot read '{stripped}'")
            x0, y0, x1, y1 = map(float, match.groups())
            indent = line[: len(line) - len(line.lstrip())]
            parts = []
            if y0 < notch_y:
                parts.append((x0, y0, x1, min(y1, notch_y)))
            if y1 > notch_y and x0 < notch_x:
                parts.append((x0, max(y0, notch_y), min(x1, notch_x), y1))
            if parts != [(x0, y0, x1, y1)]:
                clipped += 1
            out.extend(f"{indent}RECT  {' '.join(fmt(v) for v in part)} ;" for part in parts)
            continue
        out.append(line)
    if not seen_obs:
        sys.exit(f"lef_clip_notch: no OBS section in {lef_path}")
    open(out_path, "w").write("\n".join(out))
    print(f"lef_clip_notch: {clipped} obstructions clipped to the L, notch from x {fmt(notch_x)} y {fmt(notch_y)}")


if __name__ == "__main__":
    main()
