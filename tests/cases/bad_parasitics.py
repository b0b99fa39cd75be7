#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_parasitics.py  Parasitics with the clock nets left out
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys
from pathlib import Path

MAP_ENTRY = re.compile(r"^(\*\d+)\s+(\S+)\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--nets", default="clknet_*")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    # Name map entries stay, so that only the nets' own sections are missing
    lines = Path(arguments.spef).read_text().splitlines()
    dropped = set()
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            entry = MAP_ENTRY.match(line)
            if entry and fnmatch.fnmatchcase(entry.group(2), arguments.nets):
                dropped.add(entry.group(1))
            elif not entry and line.strip():
                break

    output = []
    skipping = False
    sections = 0
    for line in lines:
        if line.startswith("*D_NET "):
            skipping = line.split()[1] in dropped
            sections += skipping
        if not skipping:
            output.append(line)
        elif line.strip() == "*END":
            skipping = False
    if sections == 0:
        sys.exit(f"bad_parasitics: no net of {arguments.spef} matches {arguments.nets}")
    Path(arguments.out).write_text("\n".join(output) + "\n")
    print(f"bad_parasitics: {sections} nets matching {arguments.nets} left out of {arguments.out}")


if __name__ == "__main__":
    main()
