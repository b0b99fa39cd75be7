#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_cut_chain.py  Netlist with one scan connection cut
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"(^[ \t]*sky130_\w+\s+(\\\S+|\w+)\s*\()(.*?)(\)\s*;)", re.M | re.S)
SCAN_DATA = re.compile(r"\.SCD\s*\(([^()]*)\)")


def plain_name(name):
    return name.lstrip("\\").replace("\\", "").strip()


def chain_cells(path, index):
    cells = []
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            current = int(words[1])
        elif current == index:
            cells.append(plain_name(words[1]))
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cut the scan input of one cell of a chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--value", choices=("open", "0", "1"), default="open",
                        help="what the cut scan input is left on")
    args = parser.parse_args()

    cells = chain_cells(args.chains, args.chain)
    if not cells:
        print(f"scan_cut_chain: no chain {args.chain} in {args.chains}", file=sys.stderr)
        return 1
    target = cells[len(cells) // 2]

    text = Path(args.netlist).read_text()
    cut = []

    def cut_instance(match):
        head, name, connections, tail = match.groups()
        if plain_name(name) != target:
            return match.group(0)
        value = "" if args.value == "open" else f"1'b{args.value}"
        connections, count = SCAN_DATA.subn(f".SCD({value})", connections)
        cut.append(count)
        return head + connections + tail

    text = INSTANCE.sub(cut_instance, text)
    if cut != [1]:
        print(f"scan_cut_chain: found no single scan input on {target}", file=sys.stderr)
        return 1
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"scan_cut_chain: scan input of {target} (chain {args.chain}, "
          f"cell {len(cells) // 2} of {len(cells)}) left {args.value}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
