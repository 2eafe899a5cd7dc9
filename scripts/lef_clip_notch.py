#!/usr/bin/env python3
# ==============================================================
# lef_clip_notch.py   Abstract obstructions clipped to the L
# ==============================================================
"""Usage: lef_clip_notch.py BLOCK.lef BLOCK.def OUT.lef [--tech TECH.lef]

The abstract writer gives a rectangular macro whose obstructions cover
the whole box, the notch included, where the neighbouring block sits,
and every pin. Each RECT of the OBS section is replaced by its parts
inside the L (the DEF's DIEAREA, six points with the notch at the upper
right), less a cut-out around each pin shape on its own layer, one
routing pitch of that layer (from TECH.lef) wider on every side. Exits 1
if the DIEAREA is not such an L, if the LEF has no OBS section or a
shape that cannot be read, or if a pin lies on a layer without a pitch.
"""
import argparse
import re
import sys

RECT = re.compile(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$")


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


def layer_pitches(tech_path):
    pitches = {}
    layer = None
    for line in open(tech_path):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif len(words) >= 2 and words[0] == "PITCH" and layer:
            pitches[layer] = float(words[1])
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
    return pitches


def pin_shapes(lines):
    """(layer, rect) of every pin shape of the macro."""
    shapes = []
    pin = None
    layer = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN":
            pin = words[1]
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] in ("RECT", "POLYGON"):
            match = RECT.match(line)
            if not match:
                sys.exit(f"lef_clip_notch: cannot read '{line.strip()}' of pin {pin}")
            shapes.append((layer, tuple(map(float, match.groups()))))
    return shapes


def subtract(rects, hole):
    hx0, hy0, hx1, hy1 = hole
    out = []
    for x0, y0, x1, y1 in rects:
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            out.append((x0, y0, x1, y1))
            continue
        band = (max(y0, hy0), min(y1, hy1))
        pieces = [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, band[0], hx0, band[1]), (hx1, band[0], x1, band[1])]
        out.extend(piece for piece in pieces if piece[2] - piece[0] > 1e-6 and piece[3] - piece[1] > 1e-6)
    return out


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("out")
    parser.add_argument("--tech")
    args = parser.parse_args()
    notch_x, notch_y = notch_corner(args.def_file)
    lines = open(args.lef).read().split("\n")

    # Cut-outs around the pins, one pitch of their layer wide
    pitches = layer_pitches(args.tech) if args.tech else {}
    holes = {}
    for layer, (x0, y0, x1, y1) in pin_shapes(lines):
        if layer not in pitches:
            sys.exit(f"lef_clip_notch: pin shape on {layer}, whose pitch is not known (--tech)")
        pitch = pitches[layer]
        holes.setdefault(layer, []).append((x0 - pitch, y0 - pitch, x1 + pitch, y1 + pitch))

    out = []
    in_obs = False
    seen_obs = False
    layer = None
    clipped = 0
    cut = 0
    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = seen_obs = True
        elif in_obs and stripped == "END":
            in_obs = False
        elif in_obs and stripped.startswith("LAYER"):
            layer = stripped.split()[1]
        if in_obs and (stripped.startswith("RECT") or stripped.startswith("POLYGON")):
            match = RECT.match(line)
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
            for hole in holes.get(layer, []):
                before = parts
                parts = subtract(parts, hole)
                cut += parts != before
            out.extend(f"{indent}RECT  {' '.join(fmt(v) for v in part)} ;" for part in parts)
            continue
        out.append(line)
    if not seen_obs:
        sys.exit(f"lef_clip_notch: no OBS section in {args.lef}")
    open(args.out, "w").write("\n".join(out))
    shapes = sum(len(items) for items in holes.values())
    print(f"lef_clip_notch: {clipped} obstructions clipped to the L, notch from x {fmt(notch_x)} y {fmt(notch_y)}; "
          f"{shapes} pin shapes on {len(holes)} layers cut out, {cut} times")


if __name__ == "__main__":
    main()
