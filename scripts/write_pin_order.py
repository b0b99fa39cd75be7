#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# write_pin_order.py  Pin-order file from a floorplan DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# West and east run north to south, south and north west to east
EDGES = ("west", "east", "south", "north")
DESCENDING = {"west": True, "east": True, "south": False, "north": False}

HEADER = """\
# ----------------------------------------------------------------------------
# pin_order.txt  Signal pins of clos_im by edge and order
# ----------------------------------------------------------------------------
# Written by scripts/write_pin_order.py from {source} and read by
# flow/pins.tcl. West and east edges run north to south, the south edge west
# to east, and the centre is the pin's coordinate along its edge in um.
"""


def fail(message):
    sys.exit(f"write_pin_order: {message}")


def read_pins(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.MULTILINE)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and section):
        fail(f"no UNITS, DIEAREA or PINS section in {path}")
    dbu = int(units.group(1))
    die = [int(value) for value in die.groups()]

    pins = []
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        name = re.match(r"- (\S+) ", statement)
        if not name:
            fail(f"unparsed PINS entry: {statement[:80]}")
        if re.search(r"\+ (SPECIAL|USE (POWER|GROUND))\b", statement):
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if len(shapes) != 1 or not place:
            fail(f"{name.group(1)} has {len(shapes)} shapes or no placement")
        if place.group(3) != "N":
            fail(f"{name.group(1)} is placed {place.group(3)}, only N is handled")
        layer, *rect = shapes[0]
        x, y = int(place.group(1)), int(place.group(2))
        x1, y1, x2, y2 = (int(value) for value in rect)
        pins.append((name.group(1), layer, (x + x1, y + y1, x + x2, y + y2)))
    return dbu, die, pins


def edge_of(box, die):
    x1, y1, x2, y2 = box
    if x1 == die[0]:
        return "west", (y1 + y2) / 2
    if x2 == die[2]:
        return "east", (y1 + y2) / 2
    if y1 == die[1]:
        return "south", (x1 + x2) / 2
    if y2 == die[3]:
        return "north", (x1 + x2) / 2
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    dbu, die, pins = read_pins(args.def_file)
    rows = {edge: [] for edge in EDGES}
    for name, layer, box in pins:
        edge, centre = edge_of(box, die)
        if edge is None:
            fail(f"{name} is on no edge of the die")
        if centre * 100 % dbu:
            fail(f"{name} has its centre off the 0.01 um grid")
        rows[edge].append((centre, name, layer))

    width = max(len(name) for name, _, _ in pins)
    lines = [HEADER.format(source=Path(args.def_file).name)]
    lines.append(f"# {'pin':<{width - 2}}  edge   layer  centre_um\n")
    for edge in EDGES:
        for centre, name, layer in sorted(rows[edge], reverse=DESCENDING[edge]):
            lines.append(f"{name:<{width}}  {edge:<5}  {layer:<5}  {centre / dbu:9.2f}\n")
    Path(args.output).write_text("".join(lines))
    print(f"write_pin_order: {len(pins)} signal pins to {args.output}")


if __name__ == "__main__":
    main()
