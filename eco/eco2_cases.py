#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_cases.py  Bad layouts for the checks of the metal-only stage
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ENTRY = re.compile(r"    - (\S+)")


def entries(lines):
    """Net entries of the NETS section: name -> (first line, last line + 1)."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;$", line)) + 1
    end = lines.index("END NETS")
    found = {}
    at = start
    while at < end:
        name = ENTRY.match(lines[at]).group(1)
        last = at
        while not lines[last].rstrip().endswith(";"):
            last += 1
        found[name] = (at, last + 1)
        at = last + 1
    return found


def routed(lines, span):
    return [i for i in range(*span) if re.search(r"(\+ ROUTED|NEW) met[1-4] \( \d+ \d+ \) \( [\d*]+ [\d*]+ \)", lines[i])]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="a layout of the stage, with the changed nets routed")
    parser.add_argument("--changed", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = Path(args.layout).read_text().split("\n")
    changed = [name for name in Path(args.changed).read_text().split("\n") if name]
    nets = entries(lines)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # held_moved: a net that the change leaves alone gets one wire moved by
    # one met1 pitch, which the comparison with the released layout must find.
    held = next(name for name, span in nets.items() if name not in changed and routed(lines, span))
    bad = list(lines)
    line = routed(bad, nets[held])[0]
    bad[line] = re.sub(r"\( (\d+) (\d+) \)", lambda m: f"( {m.group(1)} {int(m.group(2)) + 340} )", bad[line], count=1)
    (out / "held_moved.def").write_text("\n".join(bad))
    print(f"eco2_cases: held_moved moves a wire of {held}")

    # changed_short: a changed net takes a copy of the wires of the held
    # net nearest in the file, which the rule check must find as shorts.
    target = changed[0]
    first, last = nets[target]
    donor = next(name for name, span in nets.items() if name not in changed and len(routed(lines, span)) >= 3)
    copies = ["      NEW" + lines[i].split("ROUTED", 1)[1] if "+ ROUTED" in lines[i] else lines[i]
              for i in routed(lines, nets[donor])]
    bad = list(lines)
    bad[last - 1] = bad[last - 1].rstrip().rstrip(";").rstrip()
    bad[last:last] = copies[:-1] + [copies[-1] + " ;"]
    (out / "changed_short.def").write_text("\n".join(bad))
    print(f"eco2_cases: changed_short gives {target} {len(copies)} wires of {donor}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
