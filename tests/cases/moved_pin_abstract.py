#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# moved_pin_abstract.py  Abstracts with moved pins that the comparison must fail
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter
from decimal import Decimal
from pathlib import Path

parser = argparse.ArgumentParser(description="Write copies of an abstract LEF with moved pins and straps.")
parser.add_argument("lef", help="abstract LEF of the reference release")
parser.add_argument("--out", required=True, help="folder for the bad copies")
arguments = parser.parse_args()

text = Path(arguments.lef).read_text()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
if not size:
    sys.exit(f"moved_pin_abstract: {arguments.lef} has no SIZE")
width, height = Decimal(size.group(1)), Decimal(size.group(2))

pins = {match.group(1): match for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S)}
rect = re.compile(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$", flags=re.M)


def number(value):
    return format(value.normalize(), "f")


def supply_pin(use):
    for name, pin in pins.items():
        if f"USE {use} ;" in pin.group(2):
            return name, pin
    sys.exit(f"moved_pin_abstract: no {use} pin in {arguments.lef}")


power, power_pin = supply_pin("POWER")
ground, ground_pin = supply_pin("GROUND")

# ----------------------------------------------------------------------------
# A power strap moved up by one pitch
# ----------------------------------------------------------------------------
# The middle strap lands on its upper neighbour, which keeps the count and
# the lowest strap, so only a full comparison of the straps finds it.
straps = sorted(rect.finditer(power_pin.group(2)), key=lambda shape: Decimal(shape.group(3)))
if len(straps) < 3:
    sys.exit(f"moved_pin_abstract: {power} has fewer than three straps")
lows = [Decimal(shape.group(3)) for shape in straps]
pitch = Counter(b - a for a, b in zip(lows, lows[1:])).most_common(1)[0][0]
shape = straps[len(straps) // 2]
low, high = Decimal(shape.group(3)), Decimal(shape.group(5))
moved = f"{shape.group(1)}{shape.group(2)} {number(low + pitch)} {shape.group(4)} {number(high + pitch)}{shape.group(6)}"
start = power_pin.start(2) + shape.start()
(out / "supply_moved_strap.lef").write_text(text[:start] + moved + text[power_pin.start(2) + shape.end():])
print(f"supply_moved_strap: {power} strap at y {number(low)} moved up one pitch ({number(pitch)} um) "
      f"to y {number(low + pitch)}")

# ----------------------------------------------------------------------------
# Power and ground straps swapped
# ----------------------------------------------------------------------------
# The ports change pins and the names, directions and uses stay.
def ports(pin):
    body = pin.group(2)
    first = body.index("    PORT\n")
    return pin.start(2) + first, pin.end(2)


power_span, ground_span = ports(power_pin), ports(ground_pin)
power_ports, ground_ports = text[slice(*power_span)], text[slice(*ground_span)]
edits = sorted([(power_span, ground_ports), (ground_span, power_ports)], reverse=True)
bad = text
for (begin, end), replacement in edits:
    bad = bad[:begin] + replacement + bad[end:]
(out / "supply_swapped.lef").write_text(bad)
print(f"supply_swapped: the straps of {power} and {ground} swapped")

# ----------------------------------------------------------------------------
# A signal pin moved along its edge by its own width
# ----------------------------------------------------------------------------
for name, pin in pins.items():
    if "USE SIGNAL ;" not in pin.group(2):
        continue
    shape = rect.search(pin.group(2))
    if shape is None:
        continue
    x1, y1, x2, y2 = (Decimal(shape.group(index)) for index in range(2, 6))
    if y1 == 0 or y2 == height:
        dx, dy = x2 - x1, 0
    elif x1 == 0 or x2 == width:
        dx, dy = 0, y2 - y1
    else:
        continue
    moved = f"{shape.group(1)}{number(x1 + dx)} {number(y1 + dy)} {number(x2 + dx)} {number(y2 + dy)}{shape.group(6)}"
    start = pin.start(2) + shape.start()
    (out / "pin_moved.lef").write_text(text[:start] + moved + text[pin.start(2) + shape.end():])
    print(f"pin_moved: {name} moved along its edge by its width, from ({number(x1)} {number(y1)}) "
          f"to ({number(x1 + dx)} {number(y1 + dy)})")
    break
else:
    sys.exit(f"moved_pin_abstract: no signal pin on an edge in {arguments.lef}")
