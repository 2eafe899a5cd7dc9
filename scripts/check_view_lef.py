#!/usr/bin/env python3
# ==============================================================
# check_view_lef.py   Abstract LEF of the L against DEF and GDS
# ==============================================================
"""Usage: check_view_lef.py BLOCK.lef BLOCK.def [--gds BLOCK.gds --map LAYERS.map]

Runs with the klayout module ($PYTHON_EXE). Exits 1 on any failure.
"""
import argparse
import os
import re
import sys

import klayout.db as db

TOP = "medano_xcd"

# Sides of the notch's inner edges, from the notes for chip integration
# (section 2): the stream input on the vertical edge, every other signal
# on the horizontal one
VERTICAL_EDGE_PREFIXES = ("si_",)

# A pin lies on its edge when its shape ends within this many um of it
EDGE_REACH = 2.0

# Supply taps on TopMetal2
TAP_LAYER = "TopMetal2"
VDD_TAPS = 4
VDD_SW_TAPS_PER_ARM = 3
VSS_REACH = 50.0

# The abstract's obstructions end at the block's own shapes, so a band
# this wide along the outer edges may stay free
OBS_EDGE_BAND = 20.0

# DEF orientations as KLayout rotations and mirrors
ORIENTATIONS = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
                "FN": (2, True), "FS": (0, True), "FW": (1, True), "FE": (3, True)}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL    {message}")


def ok(message):
    print(f"ok      {message}")


# --------------------------------------------------------------
# Readers
# --------------------------------------------------------------
def read_lef(path):
    macro = {"name": None, "size": None, "origin": (0.0, 0.0), "class": None, "pins": {}, "obs": []}
    pin = None
    layer = None
    section = None
    for raw in open(path).read().split("\n"):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        words = line.replace(";", " ; ").split()
        head = words[0]
        if head == "MACRO":
            macro["name"] = words[1]
        elif head == "CLASS" and section is None:
            macro["class"] = words[1]
        elif head == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif head == "ORIGIN" and section is None:
            macro["origin"] = (float(words[1]), float(words[2]))
        elif head == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif head == "OBS":
            section = "obs"
            layer = None
        elif head == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif head == "USE" and section == "pin":
            pin["use"] = words[1]
        elif head == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif head in ("RECT", "POLYGON") and section in ("pin", "obs"):
            numbers = [float(w) for w in words[1:] if w != ";" and w != "MASK" and not w.isalpha()]
            if head == "RECT":
                shape = db.DBox(*numbers[:4])
            else:
                shape = db.DPolygon([db.DPoint(numbers[i], numbers[i + 1]) for i in range(0, len(numbers) - 1, 2)])
            target = pin["shapes"] if section == "pin" else macro["obs"]
            target.append((layer, shape))
        elif head == "END":
            if section == "pin" and len(words) > 1 and words[1] == pin["name"]:
                section = None
            elif section == "obs" and len(words) == 1:
                section = None
    return macro


def read_def(path):
    block = {"units": None, "die": None, "regions": {}, "pins": {}}
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not units or not die:
        sys.exit(f"check_view_lef: no UNITS or DIEAREA in {path}")
    scale = float(units.group(1))
    block["units"] = scale
    points = [db.DPoint(float(x) / scale, float(y) / scale)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        points = [points[0], db.DPoint(points[0].x, points[1].y), points[1], db.DPoint(points[1].x, points[0].y)]
    block["die"] = db.DPolygon(points)
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for name, body in re.findall(r"-\s+(\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)", regions.group(1)):
            corners = [(float(x) / scale, float(y) / scale) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)]
            block["regions"][name] = [db.DBox(*corners[i], *corners[i + 1]) for i in range(0, len(corners) - 1, 2)]
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not pins:
        sys.exit(f"check_view_lef: no PINS section in {path}")
    for entry in pins.group(1).split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        pin = {"direction": None, "use": "SIGNAL", "shapes": []}
        if "DIRECTION" in words:
            pin["direction"] = words[words.index("DIRECTION") + 1]
        if "USE" in words:
            pin["use"] = words[words.index("USE") + 1]
        for port in re.split(r"\+ PORT", entry)[1:] if "+ PORT" in entry else [entry]:
            layer = re.search(r"\+ LAYER (\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not layer or not place:
                continue
            (x0, y0), (x1, y1) = [(int(x), int(y)) for x, y in re.findall(r"(-?\d+)\s+(-?\d+)", layer.group(2))]
            turn = db.Trans(*ORIENTATIONS[place.group(3)], int(place.group(1)), int(place.group(2)))
            box = (turn * db.Box(x0, y0, x1, y1)).to_dtype(1.0 / scale)
            pin["shapes"].append((layer.group(1), box))
        block["pins"][name] = pin
    return block


def read_layer_map(path):
    """{LEF layer: (pin (layer, datatype), label (layer, datatype))} from a stream map."""
    pins, labels = {}, {}
    for line in open(path):
        words = line.split()
        if len(words) != 4 or not words[2].isdigit():
            continue
        if words[0] == "NAME" and words[1].endswith("/PIN"):
            labels[words[1][:-4]] = (int(words[2]), int(words[3]))
        elif words[1] == "PIN,LEFPIN":
            pins[words[0]] = (int(words[2]), int(words[3]))
    return {layer: (pins[layer], labels.get(layer)) for layer in pins}


def region_of(shapes, dbu=0.001):
    region = db.Region()
    for _, shape in shapes:
        if isinstance(shape, db.DBox):
            region.insert(shape.to_itype(dbu))
        else:
            region.insert(shape.to_itype(dbu))
    return region.merged()


# --------------------------------------------------------------
# Checks
# --------------------------------------------------------------
def check_outline(macro, block):
    die = block["die"]
    box = die.bbox()
    if macro["name"] != TOP:
        fail(f"macro is {macro['name']}, not {TOP}")
    if macro["class"] != "BLOCK":
        fail(f"macro class is {macro['class']}, not BLOCK")
    if macro["size"] is None or abs(macro["size"][0] - box.width()) > 1e-3 or abs(macro["size"][1] - box.height()) > 1e-3:
        fail(f"macro size {macro['size']} is not the DEF's box {box.width():g} by {box.height():g}")
    if macro["origin"] != (0.0, 0.0):
        fail(f"macro origin is {macro['origin']}, not 0 0")
    if die.num_points() != 6:
        fail(f"DEF outline has {die.num_points()} corners, not the six of an L")
        return None
    notch = db.Region(box.to_itype(0.001)) - db.Region(die.to_itype(0.001))
    if notch.count() != 1 or notch.bbox().right != box.to_itype(0.001).right or notch.bbox().top != box.to_itype(0.001).top:
        fail("DEF outline is not an L with its notch at the upper right")
        return None
    notch_box = notch.bbox().to_dtype(0.001)
    ok(f"outline: L of {box.width():g} by {box.height():g} um, notch from x {notch_box.left:g} y {notch_box.bottom:g}")

    # The L as the LEF gives it: an OVERLAP shape if there is one, else
    # the obstructions, which must cover the L and leave the notch free
    l_region = db.Region(die.to_itype(0.001))
    overlap = [item for item in macro["obs"] if item[0] == "OVERLAP"]
    if overlap:
        shape = region_of(overlap)
        if (shape ^ l_region).area() > 0:
            fail("OVERLAP shape is not the DEF's L")
        else:
            ok("OVERLAP shape is the L")
    obs = [item for item in macro["obs"] if item[0] != "OVERLAP"]
    if not obs:
        fail("no obstructions")
        return notch_box
    layers = sorted({layer for layer, _ in obs})
    before = len(failures)
    notch_region = db.Region(notch_box.to_itype(0.001))
    for layer in layers:
        region = region_of([item for item in obs if item[0] == layer])
        inside_notch = (region & notch_region).area() * 1e-6
        if inside_notch > 0:
            fail(f"obstructions on {layer} cover {inside_notch:g} um2 of the notch")
        outside = (region - db.Region(box.to_itype(0.001))).area() * 1e-6
        if outside > 0:
            fail(f"obstructions on {layer} reach {outside:g} um2 outside the box")
    inner = l_region.sized(-round(OBS_EDGE_BAND * 1000))
    covering = {}
    for layer in layers:
        region = region_of([item for item in obs if item[0] == layer])
        uncovered = l_region - region
        if (uncovered & inner).is_empty():
            covering[layer] = uncovered.area() * 1e-6
    if not overlap and not covering:
        fail(f"no OVERLAP shape and no layer whose obstructions cover the L to within {OBS_EDGE_BAND:g} um of its edges")
    elif len(failures) == before:
        band = f", {min(covering.values()):g} um2 left free along the edges" if covering else ""
        ok(f"obstructions on {len(layers)} layers, none in the notch; {len(covering)} cover the L{band}")
    return notch_box


def check_signal_pins(macro, block, notch_box):
    def_pins = {name: pin for name, pin in block["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(f"signal pin {name} of the DEF is not in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"LEF pin {name} is not a pin of the DEF")
    die = db.Region(block["die"].to_itype(0.001))
    placed = {"vertical": 0, "horizontal": 0}
    before = len(failures)
    for name in sorted(set(def_pins) & set(lef_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            fail(f"pin {name} is {lef_pin['direction']} in the LEF and {def_pin['direction']} in the DEF")
        if not lef_pin["shapes"]:
            fail(f"pin {name} has no shape")
            continue
        lef_shapes = sorted((layer, str(shape)) for layer, shape in lef_pin["shapes"])
        def_shapes = sorted((layer, str(shape)) for layer, shape in def_pin["shapes"])
        if lef_shapes != def_shapes:
            fail(f"pin {name} lies at {lef_shapes} in the LEF and at {def_shapes} in the DEF")
        side = "vertical" if name.startswith(VERTICAL_EDGE_PREFIXES) else "horizontal"
        for layer, shape in lef_pin["shapes"]:
            box = shape if isinstance(shape, db.DBox) else shape.bbox()
            if (db.Region(box.to_itype(0.001)) - die).area() > 0:
                fail(f"pin {name} on {layer} reaches outside the L: {box}")
            if side == "vertical":
                on_edge = (notch_box.left - EDGE_REACH <= box.right <= notch_box.left
                           and notch_box.bottom <= box.bottom and box.top <= notch_box.top)
                edge = f"the notch's vertical edge x {notch_box.left:g}"
            else:
                on_edge = (notch_box.bottom - EDGE_REACH <= box.top <= notch_box.bottom
                           and notch_box.left <= box.left and box.right <= notch_box.right)
                edge = f"the notch's horizontal edge y {notch_box.bottom:g}"
            if not on_edge:
                fail(f"pin {name} at {box} is not on {edge}")
        placed[side] += 1
    if len(failures) == before:
        ok(f"signal pins: {len(lef_pins)} in the LEF, {placed['vertical']} on the vertical edge, "
           f"{placed['horizontal']} on the horizontal edge, each where the DEF has it")


def check_supply_pins(macro, block, notch_box):
    aon = block["regions"].get("PD_AON")
    if not aon:
        fail("DEF has no region PD_AON")
        return
    aon_region = db.Region()
    for box in aon:
        aon_region.insert(box.to_itype(0.001))
    notch_region = db.Region(notch_box.to_itype(0.001))
    expected_use = {"VDD": "POWER", "VDD_SW": "POWER", "VSS": "GROUND"}
    taps = {}
    for name, use in expected_use.items():
        pin = macro["pins"].get(name)
        if pin is None:
            fail(f"supply pin {name} is not in the LEF")
            continue
        if pin["use"] != use:
            fail(f"supply pin {name} has USE {pin['use']}, not {use}")
        off_layer = [layer for layer, _ in pin["shapes"] if layer != TAP_LAYER]
        if off_layer:
            fail(f"supply pin {name} has shapes on {sorted(set(off_layer))}, not only {TAP_LAYER}")
        taps[name] = [shape if isinstance(shape, db.DBox) else shape.bbox()
                      for layer, shape in pin["shapes"] if layer == TAP_LAYER]
        for box in taps[name]:
            if (db.Region(box.to_itype(0.001)) & notch_region).area() > 0:
                fail(f"{name} tap {box} lies in the notch")
        def_pin = block["pins"].get(name)
        if def_pin is not None:
            lef_shapes = sorted((layer, str(shape)) for layer, shape in pin["shapes"])
            def_shapes = sorted((layer, str(shape)) for layer, shape in def_pin["shapes"])
            if lef_shapes != def_shapes:
                fail(f"supply pin {name} has {len(lef_shapes)} shapes in the LEF that differ from the DEF's {len(def_shapes)}")
    if "VDD" in taps:
        vdd = taps["VDD"]
        outside = [box for box in vdd if (db.Region(box.to_itype(0.001)) - aon_region).area() > 0]
        if len(vdd) != VDD_TAPS:
            fail(f"VDD has {len(vdd)} taps, not {VDD_TAPS}")
        if outside:
            fail(f"VDD taps outside the always-on region: {[str(box) for box in outside]}")
        if len(vdd) == VDD_TAPS and not outside:
            ok(f"VDD: {VDD_TAPS} {TAP_LAYER} taps over the always-on region")
    if "VDD_SW" in taps:
        upper = [box for box in taps["VDD_SW"] if box.bottom >= notch_box.bottom]
        lower = [box for box in taps["VDD_SW"] if box.top <= notch_box.bottom]
        if len(upper) != VDD_SW_TAPS_PER_ARM or len(lower) != VDD_SW_TAPS_PER_ARM or len(taps["VDD_SW"]) != 2 * VDD_SW_TAPS_PER_ARM:
            fail(f"VDD_SW has {len(upper)} taps on the upper arm and {len(lower)} on the lower arm "
                 f"({len(taps['VDD_SW'])} in all), not {VDD_SW_TAPS_PER_ARM} on each")
        else:
            ok(f"VDD_SW: {VDD_SW_TAPS_PER_ARM} {TAP_LAYER} taps on each arm")
    if "VSS" in taps:
        powered = taps.get("VDD", []) + taps.get("VDD_SW", [])
        lonely = [box for box in powered
                  if not any(box.center().distance(vss.center()) <= VSS_REACH for vss in taps["VSS"])]
        if len(taps["VSS"]) != len(powered):
            fail(f"VSS has {len(taps['VSS'])} taps for {len(powered)} supply taps")
        if lonely:
            fail(f"supply taps without a VSS tap within {VSS_REACH:g} um: {[str(box) for box in lonely]}")
        if len(taps["VSS"]) == len(powered) and not lonely:
            ok(f"VSS: {len(taps['VSS'])} {TAP_LAYER} taps, one beside each supply tap")


def check_pin_access(macro):
    obs = {}
    for layer, shape in macro["obs"]:
        obs.setdefault(layer, []).append((layer, shape))
    regions = {layer: region_of(items) for layer, items in obs.items()}
    covered = []
    for name, pin in sorted(macro["pins"].items()):
        for layer, shape in pin["shapes"]:
            region = regions.get(layer)
            if region is not None and not (region_of([(layer, shape)]) & region).is_empty():
                covered.append((name, layer))
    if covered:
        names = sorted({name for name, _ in covered}, key=lambda name: (name not in ("VDD", "VDD_SW", "VSS"), name))
        layers = sorted({layer for _, layer in covered})
        fail(f"{len(covered)} shapes of {len(names)} pins lie under obstructions of their own layer "
             f"({', '.join(layers)}), which leaves the router no access to them: {', '.join(names[:5])}")
    else:
        ok("every pin shape is free of obstructions on its layer")


def check_gds(macro, gds_path, map_path):
    layers = read_layer_map(map_path)
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(TOP)
    if top is None:
        fail(f"GDS has no cell {TOP}")
        return
    dbu = layout.dbu
    labels = {}
    pin_shapes = {}
    for layer, (pin_layer, label_layer) in layers.items():
        for kind, numbers in (("pin", pin_layer), ("label", label_layer)):
            if numbers is None:
                continue
            index = layout.find_layer(*numbers)
            if index is None:
                continue
            for shape in top.shapes(index).each():
                if shape.is_text() and kind == "label":
                    labels.setdefault(shape.text_string, []).append((layer, shape.text_dpos if hasattr(shape, "text_dpos") else shape.text_pos.to_dtype(dbu)))
                elif kind == "pin" and (shape.is_box() or shape.is_polygon()):
                    pin_shapes.setdefault(layer, db.Region()).insert(shape.polygon)
    lef_names = set(macro["pins"])
    for name in sorted(lef_names - set(labels)):
        fail(f"LEF pin {name} has no label in the GDS")
    for name in sorted(set(labels) - lef_names):
        fail(f"GDS label {name} is not a pin of the LEF")
    misplaced = 0
    before = len(failures)
    for name in sorted(lef_names & set(labels)):
        shapes = macro["pins"][name]["shapes"]
        for layer, point in labels[name]:
            inside = any(lef_layer == layer and (shape if isinstance(shape, db.DBox) else shape.bbox()).contains(point)
                         for lef_layer, shape in shapes)
            if not inside:
                misplaced += 1
                fail(f"GDS label {name} on {layer} at {point} is on no shape of its LEF pin")
        for lef_layer, shape in shapes:
            box = (shape if isinstance(shape, db.DBox) else shape.bbox()).to_itype(dbu)
            drawn = pin_shapes.get(lef_layer, db.Region())
            if (db.Region(box) - drawn).area() > 0:
                fail(f"LEF pin {name} on {lef_layer} at {shape} is not drawn as a pin shape in the GDS")
    if len(failures) == before:
        ok(f"GDS: {sum(len(points) for points in labels.values())} pin labels of {len(labels)} pins, "
           "each on its LEF pin's shape and layer")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    parser.add_argument("--gds")
    parser.add_argument("--map")
    args = parser.parse_args()
    if bool(args.gds) != bool(args.map):
        sys.exit("check_view_lef: --gds needs --map")
    for path in [args.lef, args.def_file] + ([args.gds, args.map] if args.gds else []):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"check-view-lef: FAIL, input {path} is missing or empty")
            sys.exit(1)

    macro = read_lef(args.lef)
    block = read_def(args.def_file)
    if macro["name"] is None:
        fail(f"no MACRO in {args.lef}")
    else:
        notch_box = check_outline(macro, block)
        if notch_box is not None:
            check_signal_pins(macro, block, notch_box)
            check_supply_pins(macro, block, notch_box)
        check_pin_access(macro)
        if args.gds:
            check_gds(macro, args.gds, args.map)
    if failures:
        print(f"check-view-lef: FAIL, {len(failures)} failures")
        sys.exit(1)
    print("check-view-lef: PASS")


if __name__ == "__main__":
    main()
