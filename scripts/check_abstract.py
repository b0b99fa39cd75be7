#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_abstract.py  Abstract LEF against keep-out, antenna and supply rules
# ----------------------------------------------------------------------------

import argparse
import sys

from abstract_lef import LefError, microns, read_lef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
KEEPOUT_WIDTH  = 0.20
KEEPOUT_HEIGHT = 0.25
SUPPLY_PINS    = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER   = "met5"
NEEDED_AREA    = {"INPUT": ("ANTENNAGATEAREA",), "OUTPUT": ("ANTENNADIFFAREA",),
                  "INOUT": ("ANTENNAGATEAREA", "ANTENNADIFFAREA")}


# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
def read_def_keepout(path):
    dbu = None
    die = None
    hard = []
    in_blockages = False
    with open(path) as handle:
        for line in handle:
            words = line.replace("(", " ").replace(")", " ").split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words[1:5]]
            elif words[0] == "BLOCKAGES":
                in_blockages = True
            elif in_blockages and words[:2] == ["END", "BLOCKAGES"]:
                break
            elif in_blockages and words[:2] == ["-", "PLACEMENT"]:
                if "+" in words:
                    continue
                index = words.index("RECT")
                hard.append([int(word) for word in words[index + 1:index + 5]])
    if dbu is None or die is None:
        raise LefError(f"{path}: no UNITS or DIEAREA")
    return dbu, die, hard


def keepout_region(macro, def_path):
    width, height = macro["size"]
    nominal = (round(width * (1 - KEEPOUT_WIDTH)), round(height * (1 - KEEPOUT_HEIGHT)), width, height)
    if def_path is None:
        return nominal, "the outline's fractions"

    dbu, die, hard = read_def_keepout(def_path)
    scale = macro["dbu"] / dbu
    die = [round(value * scale) for value in die]
    if die != [0, 0, width, height]:
        raise LefError(f"DEF die {die} is not the LEF SIZE {width} x {height}")
    corner = [[round(value * scale) for value in box] for box in hard]
    corner = [box for box in corner if box[2] == width and box[3] == height]
    if len(corner) != 1:
        raise LefError(f"{len(corner)} hard blockages at the northeast corner of the DEF, 1 expected")
    region = tuple(corner[0])
    if region[0] > nominal[0] or region[1] > nominal[1]:
        raise LefError(f"DEF keep-out {region} is smaller than the outline's fractions {nominal}")
    return region, "the DEF blockage, which holds the outline's fractions"


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def clip(polygon, region):
    llx, lly, urx, ury = region
    edges = (
        (lambda p: p[0] >= llx, lambda a, b: (llx, a[1] + (b[1] - a[1]) * (llx - a[0]) / (b[0] - a[0]))),
        (lambda p: p[0] <= urx, lambda a, b: (urx, a[1] + (b[1] - a[1]) * (urx - a[0]) / (b[0] - a[0]))),
        (lambda p: p[1] >= lly, lambda a, b: (a[0] + (b[0] - a[0]) * (lly - a[1]) / (b[1] - a[1]), lly)),
        (lambda p: p[1] <= ury, lambda a, b: (a[0] + (b[0] - a[0]) * (ury - a[1]) / (b[1] - a[1]), ury)),
    )
    points = polygon
    for inside, cross in edges:
        clipped = []
        for index, point in enumerate(points):
            previous = points[index - 1]
            if inside(point):
                if not inside(previous):
                    clipped.append(cross(previous, point))
                clipped.append(point)
            elif inside(previous):
                clipped.append(cross(previous, point))
        points = clipped
        if not points:
            break
    return points


def area(points):
    return abs(sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))) / 2


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check(macro, region, source):
    dbu = macro["dbu"]
    failures = []
    passes = []
    keepout = ", ".join(microns(value, dbu) for value in region)
    passes.append(f"keepout: {keepout} um, from {source}")

    # Shapes in the keep-out
    shapes = [(f"pin {pin['name']}", layer, polygon)
              for pin in macro["pins"].values() for layer, polygon in pin["shapes"]]
    shapes += [("obstruction", layer, polygon) for layer, polygon in macro["obstructions"]]
    inside = [(owner, layer, polygon) for owner, layer, polygon in shapes if area(clip(polygon, region)) > 0]
    for owner, layer, polygon in inside:
        corners = " ".join(f"({microns(x, dbu)} {microns(y, dbu)})" for x, y in polygon)
        failures.append(f"shapes: {owner} on {layer} reaches into the keep-out: {corners}")
    obstruction_layers = sorted({layer for layer, _ in macro["obstructions"]})
    if not obstruction_layers:
        failures.append("shapes: the abstract has no obstruction")
    if not inside and obstruction_layers:
        passes.append(f"shapes: {len(shapes) - len(macro['obstructions'])} pin shapes and "
                      f"{len(macro['obstructions'])} obstructions on {len(obstruction_layers)} layers "
                      f"({' '.join(obstruction_layers)}) clear of the keep-out")

    # Antenna areas of the signal pins
    signals = [pin for pin in macro["pins"].values() if pin.get("use", "SIGNAL") not in ("POWER", "GROUND")]
    counts = {}
    missing = 0
    for pin in signals:
        direction = pin.get("direction", "INOUT")
        needed = NEEDED_AREA.get(direction, NEEDED_AREA["INOUT"])
        absent = [keyword for keyword in needed if keyword not in pin["antenna"]]
        if absent:
            failures.append(f"antenna: {direction.lower()} pin {pin['name']} has no {' or '.join(absent)}")
            missing += 1
        counts[direction] = counts.get(direction, 0) + 1
    if not signals:
        failures.append("antenna: no signal pin")
    elif not missing:
        listed = ", ".join(f"{count} {direction.lower()}" for direction, count in sorted(counts.items()))
        passes.append(f"antenna: {len(signals)} signal pins ({listed}), each input with gate area "
                      "and each output with diffusion area")

    # Supply pins on the straps
    for name, use in SUPPLY_PINS.items():
        pin = macro["pins"].get(name)
        if pin is None:
            failures.append(f"supply: no pin {name}")
            continue
        if pin.get("use") != use:
            failures.append(f"supply: {name} has USE {pin.get('use')}, {use} expected")
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"supply: {name} on {' '.join(layers) or 'no layer'}, only {SUPPLY_LAYER} expected")
            continue
        boxes = sorted((min(y for _, y in polygon), max(y for _, y in polygon),
                        min(x for x, _ in polygon), max(x for x, _ in polygon))
                       for _, polygon in pin["shapes"])
        widths = sorted({top - bottom for bottom, top, _, _ in boxes})
        pitches = sorted({b[0] - a[0] for a, b in zip(boxes, boxes[1:])})
        spans = {}
        for _, _, left, right in boxes:
            spans[(left, right)] = spans.get((left, right), 0) + 1
        listed = ", ".join(f"{count} from x {microns(left, dbu)} to {microns(right, dbu)}"
                           for (left, right), count in sorted(spans.items()))
        passes.append(f"supply: {name} {len(boxes)} {SUPPLY_LAYER} straps, width "
                      f"{'/'.join(microns(w, dbu) for w in widths)} um, pitch "
                      f"{'/'.join(microns(p, dbu) for p in pitches)} um, lowest at "
                      f"y {microns(boxes[0][0], dbu)} um, {listed} um")

    return passes, failures


def main():
    parser = argparse.ArgumentParser(description="Check an abstract LEF against the keep-out, antenna and supply rules.")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--def", dest="def_path", help="final DEF, whose northeast hard blockage is the keep-out")
    arguments = parser.parse_args()

    try:
        macro = read_lef(arguments.lef)
        region, source = keepout_region(macro, arguments.def_path)
    except (LefError, OSError, ValueError) as error:
        print(f"FAIL read: {error}")
        print("check_abstract: FAIL")
        return 1

    passes, failures = check(macro, region, source)
    for line in passes:
        print(f"PASS {line}")
    for line in failures:
        print(f"FAIL {line}")
    print(f"check_abstract: {'FAIL' if failures else 'PASS'} {macro['name']}, "
          f"{len(passes)} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
