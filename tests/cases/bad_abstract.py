#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_abstract.py  Abstract LEFs that the abstract check must fail
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Write bad copies of an abstract LEF.")
parser.add_argument("lef", help="abstract LEF that passes the check")
parser.add_argument("--out", required=True, help="folder for the bad copies")
arguments = parser.parse_args()

text = Path(arguments.lef).read_text()
out = Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, flags=re.M)
obstructions = re.search(r"^  OBS\n", text, flags=re.M)
if not size or not obstructions:
    sys.exit(f"bad_abstract: {arguments.lef} has no SIZE or OBS")

# ----------------------------------------------------------------------------
# A met3 obstruction at the middle of the keep-out
# ----------------------------------------------------------------------------
width, height = float(size.group(1)), float(size.group(2))
x, y = width * 0.9, height * 0.875
rect = f"    LAYER met3 ;\n     RECT  {x - 5:.2f} {y - 5:.2f} {x + 5:.2f} {y + 5:.2f} ;\n"
bad = text[:obstructions.end()] + rect + text[obstructions.end():]
(out / "keepout_obstruction.lef").write_text(bad)
print(f"keepout_obstruction: met3 obstruction 10 x 10 um at ({x:.2f}, {y:.2f})")

# ----------------------------------------------------------------------------
# The first pin on the east edge moved up into the keep-out
# ----------------------------------------------------------------------------
east = re.compile(r"^(\s+RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;)$", flags=re.M)
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
    shape = east.search(pin.group(2))
    if shape and float(shape.group(4)) == width:
        low, high = float(shape.group(3)), float(shape.group(5))
        moved = f"{shape.group(1)}{shape.group(2)} {y:.2f} {shape.group(4)} {y + high - low:.2f}{shape.group(6)}"
        start = pin.start(2) + shape.start()
        bad = text[:start] + moved + text[pin.start(2) + shape.end():]
        (out / "pin_in_keepout.lef").write_text(bad)
        print(f"pin_in_keepout: {pin.group(1)} moved from y {low:.2f} to {y:.2f} on the east edge")
        break
else:
    sys.exit(f"bad_abstract: no pin on the east edge in {arguments.lef}")

# ----------------------------------------------------------------------------
# The gate area of the first input taken out
# ----------------------------------------------------------------------------
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, flags=re.M | re.S):
    if "DIRECTION INPUT" in pin.group(2) and "ANTENNAGATEAREA" in pin.group(2):
        body = re.sub(r"^\s*ANTENNAGATEAREA [^\n]*\n", "", pin.group(2), flags=re.M)
        bad = text[:pin.start(2)] + body + text[pin.end(2):]
        (out / "antenna_missing.lef").write_text(bad)
        print(f"antenna_missing: ANTENNAGATEAREA of {pin.group(1)} removed")
        break
else:
    sys.exit(f"bad_abstract: no input pin with a gate area in {arguments.lef}")
