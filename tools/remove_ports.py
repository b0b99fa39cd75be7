#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# remove_ports.py  Netlist copy with top-level outputs turned into wires
# ----------------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Copy a gate netlist, turning the named outputs of its top into inner wires.")
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True, help="an output of the top; repeat for more")
arguments = parser.parse_args()

text = open(arguments.netlist).read()

header = re.search(rf"\bmodule\s+{re.escape(arguments.top)}\s*\((.*?)\)\s*;", text, re.DOTALL)
if not header:
    sys.exit(f"remove_ports: no module {arguments.top} in {arguments.netlist}")
ports = [name.strip() for name in header.group(1).split(",")]
missing = [name for name in arguments.port if name not in ports]
if missing:
    sys.exit(f"remove_ports: {arguments.top} has no port {', '.join(missing)}")
kept = ",\n    ".join(name for name in ports if name not in arguments.port)
text = text[: header.start(1)] + kept + text[header.end(1):]

for name in arguments.port:
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?){re.escape(name)}\s*;", re.MULTILINE)
    text, count = declaration.subn(rf"\1wire\2{name};", text, count=1)
    if count != 1:
        sys.exit(f"remove_ports: no output declaration of {name}")

open(arguments.copy, "w").write(text)
print(f"remove_ports: {', '.join(arguments.port)} taken off {arguments.top} in {arguments.copy}")
