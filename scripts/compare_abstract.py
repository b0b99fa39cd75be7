#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_abstract.py  Abstract LEF against the release it replaces
# ----------------------------------------------------------------------------

import argparse
import sys
from bisect import bisect_left
from collections import Counter

from abstract_lef import LefError, microns, numbers, read_lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
SUPPLY_LAYER = "met5"
SUPPLY_USES  = ("POWER", "GROUND")
LISTED       = 10


class Uncompared(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------
def outline(macro):
    dbu = macro["dbu"]
    attributes = {"MACRO": macro["name"], "ORIGIN": (0, 0)}
    properties = []
    for words in macro["attributes"]:
        keyword = words[0]
        if keyword == "ORIGIN":
            attributes["ORIGIN"] = tuple(numbers(words, dbu, strict=True))
            if len(attributes["ORIGIN"]) != 2:
                raise LefError(f"ORIGIN {' '.join(words[1:])}")
        elif keyword == "FOREIGN":
            point = tuple(numbers(["FOREIGN", *words[2:4]], dbu, strict=True))
            attributes["FOREIGN"] = (words[1:2], point, words[4:])
        elif keyword == "PROPERTY":
            properties.append(" ".join(words[1:]))
        else:
            attributes[keyword] = " ".join(words[1:])
    attributes["PROPERTY"] = sorted(properties)
    attributes["SIZE"] = macro["size"]
    return attributes


def read(path):
    macro = read_lef(path, strict=True)
    macro["outline"] = outline(macro)
    return macro


def describe_outline(attributes, dbu):
    width, height = attributes["SIZE"]
    text = f"{attributes['MACRO']} CLASS {attributes.get('CLASS', 'none')}, " \
           f"SIZE {microns(width, dbu)} x {microns(height, dbu)} um, " \
           f"ORIGIN {' '.join(microns(value, dbu) for value in attributes['ORIGIN'])}"
    if "FOREIGN" in attributes:
        name, point, orient = attributes["FOREIGN"]
        text += f", FOREIGN {' '.join(name + [microns(value, dbu) for value in point] + orient)}"
    for keyword in ("SYMMETRY", "SITE"):
        if keyword in attributes:
            text += f", {keyword} {attributes[keyword]}"
    for value in attributes["PROPERTY"]:
        text += f", PROPERTY {value}"
    return text


# ----------------------------------------------------------------------------
# Shapes
# ----------------------------------------------------------------------------
# A shape is its layer with either a rectangle or a polygon that starts at
# its lowest point and runs in the lower of its two directions, so that a
# RECT and the same POLYGON compare equal.
def canonical(layer, polygon):
    xs = sorted({x for x, _ in polygon})
    ys = sorted({y for _, y in polygon})
    edges = zip(polygon, polygon[1:] + polygon[:1])
    if len(polygon) == 4 and len(xs) == 2 and len(ys) == 2 and all(a[0] == b[0] or a[1] == b[1] for a, b in edges):
        return (layer, "RECT", (xs[0], ys[0], xs[1], ys[1]))
    start = polygon.index(min(polygon))
    forward = polygon[start:] + polygon[:start]
    backward = [forward[0]] + forward[:0:-1]
    return (layer, "POLYGON", tuple(min(forward, backward)))


def show(shape, dbu):
    if shape[1] == "RECT":
        return " ".join(microns(value, dbu) for value in shape[2])
    return " ".join(f"({microns(x, dbu)} {microns(y, dbu)})" for x, y in shape[2])


def anchor(shape):
    return shape[2][:2] if shape[1] == "RECT" else shape[2][0]


def footprint(shape):
    if shape[1] == "RECT":
        x1, y1, x2, y2 = shape[2]
        return (shape[0], x2 - x1, y2 - y1)
    x0, y0 = shape[2][0]
    return (shape[0], tuple((x - x0, y - y0) for x, y in shape[2]))


def shape_changes(name, added, removed, dbu):
    lines = []
    removed = list(removed.elements())
    for shape in sorted(added.elements()):
        matches = [old for old in removed if footprint(old) == footprint(shape)]
        if matches:
            x, y = anchor(shape)
            old = min(matches, key=lambda candidate: abs(anchor(candidate)[0] - x) + abs(anchor(candidate)[1] - y))
            removed.remove(old)
            dx, dy = x - anchor(old)[0], y - anchor(old)[1]
            lines.append(f"{name} shape on {shape[0]} moved from {show(old, dbu)} to {show(shape, dbu)} um "
                         f"(dx {microns(dx, dbu)}, dy {microns(dy, dbu)} um)")
        else:
            lines.append(f"{name} has a shape on {shape[0]} at {show(shape, dbu)} um that the reference lacks")
    for old in removed:
        lines.append(f"{name} lacks the reference's shape on {old[0]} at {show(old, dbu)} um")
    return lines


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def pin_shapes(pin):
    return Counter(canonical(layer, polygon) for layer, polygon in pin["shapes"])


def pin_ports(pin):
    return Counter((port["class"], tuple(sorted(canonical(layer, polygon) for layer, polygon in port["shapes"])))
                   for port in pin["ports"])


def describe_ports(pin):
    return " and ".join(f"{len(port['shapes'])} shape{'s' * (len(port['shapes']) != 1)} "
                        f"with CLASS {port['class'] or 'none'}" for port in pin["ports"])


def compare_pins(new, old):
    dbu = new["dbu"]
    failures = []
    for name in new["pins"]:
        if name not in old["pins"]:
            failures.append(f"{name} is not a pin of the reference")
    for name, reference in old["pins"].items():
        pin = new["pins"].get(name)
        if pin is None:
            failures.append(f"{name} is missing")
            continue
        for keyword in sorted(set(pin["attributes"]) | set(reference["attributes"])):
            ours, theirs = pin["attributes"].get(keyword), reference["attributes"].get(keyword)
            if ours != theirs:
                failures.append(f"{name} has {keyword} {ours or 'none'}, the reference {theirs or 'none'}")
        ours, theirs = pin_shapes(pin), pin_shapes(reference)
        if ours != theirs:
            failures += shape_changes(name, ours - theirs, theirs - ours, dbu)
        elif pin_ports(pin) != pin_ports(reference):
            failures.append(f"{name} has ports of {describe_ports(pin)}, the reference {describe_ports(reference)}")
    if not old["pins"]:
        failures.append("the reference has no pin")

    directions = Counter(pin["attributes"].get("DIRECTION", "none").lower() for pin in new["pins"].values())
    layers = Counter(layer for pin in new["pins"].values() for layer, _ in pin["shapes"])
    directions = ", ".join(f"{count} {kind}" for kind, count in sorted(directions.items()))
    shapes = ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items()))
    passed = f"{len(new['pins'])} pins ({directions}) with {sum(layers.values())} shapes ({shapes}), " \
             "every name, direction, use and shape as in the reference"
    return passed, failures


# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------
def supply_nets(macro):
    return {name: pin["attributes"].get("USE") for name, pin in macro["pins"].items()
            if pin["attributes"].get("USE") in SUPPLY_USES}


def straps(macro, name):
    boxes = []
    for layer, polygon in macro["pins"][name]["shapes"]:
        if layer != SUPPLY_LAYER:
            continue
        shape = canonical(layer, polygon)
        if shape[1] != "RECT":
            raise Uncompared(f"{name} has a polygon on {SUPPLY_LAYER}, so its straps can't be derived")
        boxes.append(shape[2])
    return sorted(boxes, key=lambda box: (box[1], box[0]))


# Horizontal straps give pitch and offset in y, vertical ones in x. Centres
# and pitches are kept doubled, so that a strap of odd width stays on
# integers.
def grid(boxes):
    horizontal = [x2 - x1 > y2 - y1 for x1, y1, x2, y2 in boxes]
    if not boxes:
        return None
    if any(horizontal) and not all(horizontal):
        raise Uncompared(f"straps on {SUPPLY_LAYER} run both ways, so no grid can be derived")
    axis = "y" if horizontal[0] else "x"
    low, high, start, end = (1, 3, 0, 2) if axis == "y" else (0, 2, 1, 3)
    boxes = sorted(boxes, key=lambda box: (box[low], box[start]))
    centres = [box[low] + box[high] for box in boxes]
    return {
        "axis": axis,
        "count": len(boxes),
        "widths": sorted({box[high] - box[low] for box in boxes}),
        "pitches": sorted({b - a for a, b in zip(centres, centres[1:])}),
        "offset": centres[0],
        "spans": sorted(Counter((box[start], box[end]) for box in boxes).items()),
        "centres": centres,
    }


def describe_grid(strap_grid, dbu):
    if strap_grid is None:
        return f"no straps on {SUPPLY_LAYER}"
    across = "x" if strap_grid["axis"] == "y" else "y"
    spans = " and ".join(f"{microns(start, dbu)} to {microns(end, dbu)} ({count})"
                         for (start, end), count in strap_grid["spans"])
    pitches = "/".join(microns(pitch / 2, dbu) for pitch in strap_grid["pitches"]) or "none"
    return f"{strap_grid['count']} straps on {SUPPLY_LAYER}, pitch {pitches} um, " \
           f"offset {strap_grid['axis']} {microns(strap_grid['offset'] / 2, dbu)} um, " \
           f"width {'/'.join(microns(width, dbu) for width in strap_grid['widths'])} um, {across} {spans}"


def grid_key(strap_grid):
    return None if strap_grid is None else {key: value for key, value in strap_grid.items() if key != "centres"}


# Net sequence from the lowest strap, over one pitch when every net shares it
def strap_order(macro, grids):
    dbu = macro["dbu"]
    if not grids or any(strap_grid is None for strap_grid in grids.values()):
        return None
    pitches = {pitch for strap_grid in grids.values() for pitch in strap_grid["pitches"]}
    stack = sorted((centre, name) for name, strap_grid in grids.items() for centre in strap_grid["centres"])
    if len(pitches) != 1 or len({strap_grid["axis"] for strap_grid in grids.values()}) != 1:
        return "nets " + ", ".join(name for _, name in stack[:len(grids)]) + " from the lowest strap, no common pitch"
    pitch = pitches.pop()
    first = [(centre, name) for centre, name in stack if centre < stack[0][0] + pitch]
    return ", ".join(f"{name} at {microns(centre / 2, dbu)}" for centre, name in first) + \
           f" um, repeating every {microns(pitch / 2, dbu)} um"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def compare_supply(new, old):
    dbu = new["dbu"]
    passes = []
    failures = []
    nets, reference_nets = supply_nets(new), supply_nets(old)
    listed = ", ".join(f"{name} {use}" for name, use in sorted(nets.items())) or "none"
    if nets != reference_nets:
        failures.append(f"nets {listed}, the reference "
                        f"{', '.join(f'{name} {use}' for name, use in sorted(reference_nets.items())) or 'none'}")
    if not reference_nets:
        failures.append("the reference has no supply pin")

    ours = {name: straps(new, name) for name in nets}
    theirs = {name: straps(old, name) for name in reference_nets}
    grids = {name: grid(boxes) for name, boxes in ours.items()}
    reference_grids = {name: grid(boxes) for name, boxes in theirs.items()}

    for name in sorted(set(nets) | set(reference_nets)):
        text = describe_grid(grids.get(name), dbu)
        reference_text = describe_grid(reference_grids.get(name), dbu)
        if name in nets and name in reference_nets and grids[name] is not None \
                and grid_key(grids[name]) == grid_key(reference_grids[name]):
            passes.append(f"{name} {text}, the same in the reference")
        else:
            failures.append(f"{name} has {text}, where the reference has {reference_text}")

    order, reference_order = strap_order(new, grids), strap_order(old, reference_grids)
    if order is not None and order == reference_order:
        passes.append(f"order {order}, nets {listed}, the same in the reference")
    else:
        failures.append(f"order {order or 'not derived'}, where the reference has {reference_order or 'none'}")

    # Straps of the chip land where the reference has them
    shorts = Counter()
    for name, boxes in ours.items():
        for other, reference_boxes in theirs.items():
            for reference in reference_boxes:
                if other != name and any(overlaps(box, reference) for box in boxes):
                    shorts[(name, other)] += 1
    for (name, other), count in sorted(shorts.items()):
        failures.append(f"{name} lies under {count} of the reference's {len(theirs[other])} {other} straps, "
                        f"so the chip's {other} straps would short to {name}")
    for name, reference_boxes in sorted(theirs.items()):
        opens = sum(1 for reference in reference_boxes
                    if not any(overlaps(box, reference) for box in ours.get(name, [])))
        if opens:
            failures.append(f"{name} is missing under {opens} of the reference's {len(reference_boxes)} {name} "
                            f"straps, so the chip's {name} straps would land on nothing there")
    for name, reference_boxes in sorted(theirs.items()):
        boxes = Counter(ours.get(name, []))
        for box in sorted((Counter(reference_boxes) - boxes).elements()):
            failures.append(f"{name} has no strap at {' '.join(microns(value, dbu) for value in box)} um, "
                            "where the reference has one")
        for box in sorted((boxes - Counter(reference_boxes)).elements()):
            failures.append(f"{name} has a strap at {' '.join(microns(value, dbu) for value in box)} um "
                            "that the reference lacks")
    return passes, failures


# ----------------------------------------------------------------------------
# Obstructions
# ----------------------------------------------------------------------------
# The layout tool blocks every occupied layer over the whole outline, and
# the abstract script cuts the keep-out out of each, so OBS holds one L shape
# per layer. The chip was routed against the L shapes of the reference, and
# its wiring in the keep-out must stay clear. The blocked area of every
# layer must therefore equal the reference's. How it is split into
# rectangles may differ.
def rectilinear(polygon):
    return all(a[0] == b[0] or a[1] == b[1] for a, b in zip(polygon, polygon[1:] + polygon[:1]))


def inside(polygon, x, y):
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


def cells(polygons, xs, ys):
    covered = set()
    for polygon in polygons:
        px = [x for x, _ in polygon]
        py = [y for _, y in polygon]
        box = len(polygon) == 4 and len(set(px)) == 2 and len(set(py)) == 2
        for i in range(bisect_left(xs, min(px)), bisect_left(xs, max(px))):
            for j in range(bisect_left(ys, min(py)), bisect_left(ys, max(py))):
                if box or inside(polygon, (xs[i] + xs[i + 1]) / 2, (ys[j] + ys[j + 1]) / 2):
                    covered.add((i, j))
    return covered


def region_text(region, xs, ys, dbu):
    area = sum((xs[i + 1] - xs[i]) * (ys[j + 1] - ys[j]) for i, j in region)
    x1 = min(xs[i] for i, _ in region)
    x2 = max(xs[i + 1] for i, _ in region)
    y1 = min(ys[j] for _, j in region)
    y2 = max(ys[j + 1] for _, j in region)
    bounds = f"x {microns(x1, dbu)} to {microns(x2, dbu)}, y {microns(y1, dbu)} to {microns(y2, dbu)} um"
    if area == (x2 - x1) * (y2 - y1):
        return bounds
    return f"{area / dbu / dbu:.2f} um2 within {bounds}"


def compare_obstructions(new, old):
    dbu = new["dbu"]
    failures = []
    for macro, which in ((new, "the new abstract"), (old, "the reference")):
        if "OBS" not in macro["sections"]:
            failures.append(f"{which} has no OBS section")
        for layer, polygon in macro["obstructions"]:
            if not rectilinear(polygon):
                raise Uncompared(f"{which} has a polygon on {layer} with slanted edges, so no layer was compared")
    if failures:
        return None, failures

    # The outline in the macro's own coordinates starts at minus its ORIGIN
    width, height = new["outline"]["SIZE"]
    origin_x, origin_y = new["outline"]["ORIGIN"]
    frame = [(-origin_x, -origin_y), (width - origin_x, -origin_y),
             (width - origin_x, height - origin_y), (-origin_x, height - origin_y)]
    shapes = new["obstructions"] + old["obstructions"] + [("", frame)]
    xs = sorted({x for _, polygon in shapes for x, _ in polygon})
    ys = sorted({y for _, polygon in shapes for _, y in polygon})
    whole = cells([frame], xs, ys)

    layers = sorted({layer for layer, _ in new["obstructions"] + old["obstructions"]})
    groups = {}
    for layer in layers:
        ours = cells([polygon for name, polygon in new["obstructions"] if name == layer], xs, ys)
        theirs = cells([polygon for name, polygon in old["obstructions"] if name == layer], xs, ys)
        if ours - theirs:
            failures.append(f"{layer} blocks {region_text(ours - theirs, xs, ys, dbu)} that the reference leaves open")
        if theirs - ours:
            failures.append(f"{layer} leaves open {region_text(theirs - ours, xs, ys, dbu)} that the reference blocks")
        if not ours:
            continue
        open_area = whole - ours
        text = f"the outline less {region_text(open_area, xs, ys, dbu)}" if open_area else "the whole outline"
        groups.setdefault(text, []).append(layer)
    if not layers:
        failures.append("neither abstract has an obstruction")
    passed = "; ".join(f"{len(names)} layers ({' '.join(names)}) each blocked over {text}"
                       for text, names in groups.items()) + ", as in the reference"
    return passed, failures


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(new, old):
    passes = []
    notes = []
    failures = []

    def item(name, passed, found):
        if found:
            failures.extend(f"{name}: {line}" for line in found[:LISTED])
            if len(found) > LISTED:
                failures.append(f"{name}: {len(found) - LISTED} more differences not listed")
        elif passed:
            passes.append(f"{name}: {passed}")

    # Header
    header = {" ".join(words[:-1]): words[-1] for words in new["header"]}
    reference_header = {" ".join(words[:-1]): words[-1] for words in old["header"]}
    version, reference_version = header.pop("VERSION", "none"), reference_header.pop("VERSION", "none")
    if version != reference_version:
        notes.append(f"header: LEF VERSION {version}, the reference {reference_version}, not compared")
    found = [f"{key} {header.get(key, 'none')}, the reference {reference_header.get(key, 'none')}"
             for key in sorted(set(header) | set(reference_header)) if header.get(key) != reference_header.get(key)]
    item("header", ", ".join(f"{key} {value}" for key, value in sorted(header.items())) + ", as in the reference",
         found)
    if new["dbu"] != old["dbu"]:
        failures.append("header: the database units differ, so no shape was compared")
        return passes, notes, failures

    # Outline
    dbu = new["dbu"]
    ours, theirs = new["outline"], old["outline"]
    found = []
    if ours != theirs:
        found.append(f"{describe_outline(ours, dbu)}, where the reference has {describe_outline(theirs, dbu)}")
    item("outline", f"{describe_outline(ours, dbu)}, as in the reference", found)

    # Pins, supply straps and obstructions
    item("pins", *compare_pins(new, old))
    try:
        supply_passes, found = compare_supply(new, old)
    except Uncompared as error:
        supply_passes, found = [], [str(error)]
    if found:
        item("supply", None, found)
    for line in supply_passes:
        passes.append(f"supply: {line}")
    try:
        item("obstruction", *compare_obstructions(new, old))
    except Uncompared as error:
        item("obstruction", None, [str(error)])

    # Antenna areas belong to each layout and are only counted
    carrying = sum(1 for pin in new["pins"].values() if pin["antenna_lines"])
    reference_carrying = sum(1 for pin in old["pins"].values() if pin["antenna_lines"])
    differing = sum(1 for name, pin in new["pins"].items() if name in old["pins"]
                    and Counter(pin["antenna_lines"]) != Counter(old["pins"][name]["antenna_lines"]))
    notes.append(f"antenna: not compared, antenna lines on {carrying} pins of the new abstract and "
                 f"{reference_carrying} of the reference, differing on {differing}")
    return passes, notes, failures


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract LEF with the abstract that it replaces.")
    parser.add_argument("lef", help="new abstract LEF")
    parser.add_argument("--against", required=True, help="abstract LEF of the reference release")
    arguments = parser.parse_args()

    macros = []
    for path in (arguments.lef, arguments.against):
        try:
            macros.append(read(path))
        except (LefError, OSError, ValueError) as error:
            print(f"FAIL read: {path}: {error}")
    if len(macros) != 2:
        print("compare_abstract: FAIL")
        return 1

    passes, notes, failures = compare(*macros)
    for line in passes:
        print(f"PASS {line}")
    for line in notes:
        print(f"NOTE {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"compare_abstract: {'FAIL' if failures else 'PASS'} {macros[0]['name']} against {arguments.against}, "
          f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
