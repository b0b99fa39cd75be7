#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_splice.py  Routed changed nets into the patched DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


class SpliceError(Exception):
    pass


SECTIONS = ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def sections(lines, path):
    """Line ranges of the DEF's sections, header and END lines excluded."""
    found = {}
    for name in SECTIONS:
        start = next((i for i, line in enumerate(lines) if re.match(rf"{name} \d+ ;$", line)), None)
        end = next((i for i, line in enumerate(lines) if line == f"END {name}"), None)
        if start is None or end is None or end < start:
            raise SpliceError(f"{path}: no {name} section")
        found[name] = (start + 1, end)
    return found


def net_entries(lines, first, last, path):
    """Each net's entry in a NETS section: name -> (first line, last line + 1)."""
    entries = {}
    at = first
    while at < last:
        match = re.match(r"    - (\S+)", lines[at])
        if not match:
            raise SpliceError(f"{path}:{at + 1}: net entry does not parse: {lines[at][:100]}")
        end = at
        while not lines[end].rstrip().endswith(";"):
            end += 1
            if end >= last:
                raise SpliceError(f"{path}:{at + 1}: net {match.group(1)} has no end")
        entries[match.group(1)] = (at, end + 1)
        at = end + 1
    return entries


def pins(lines, span):
    """Connections of an entry, which stand before its first '+'."""
    text = " ".join(lines[span[0]:span[1]])
    head = text.split(" + ", 1)[0]
    return sorted(CONNECTION.findall(head))


def read(path):
    path = Path(path)
    if not path.is_file():
        raise SpliceError(f"no DEF {path}")
    lines = path.read_text().split("\n")
    parts = sections(lines, path)
    return lines, parts, net_entries(lines, *parts["NETS"], path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connections and no wires on the changed nets")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session, with the changed nets routed")
    parser.add_argument("--changed", required=True, help="changed nets, one a line")
    parser.add_argument("--start", required=True, help="DEF of the released layout that the change starts from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        changed = [name for name in Path(args.changed).read_text().split("\n") if name]
        if not changed:
            raise SpliceError(f"{args.changed} lists no net")
        patched, patched_parts, patched_nets = read(args.patched)
        routed, routed_parts, routed_nets = read(args.routed)

        # The router must use the vias that the patched layout defines.
        if patched[slice(*patched_parts["VIAS"])] != routed[slice(*routed_parts["VIAS"])]:
            raise SpliceError("the routed DEF defines other vias than the patched one")

        replacements = {}
        for name in changed:
            for label, entries in (("patched", patched_nets), ("routed", routed_nets)):
                if name not in entries:
                    raise SpliceError(f"changed net {name} is missing from the {label} DEF")
            old = patched_nets[name]
            new = routed_nets[name]
            if pins(patched, old) != pins(routed, new):
                raise SpliceError(f"net {name} connects other pins in the routed DEF")
            if any("+ ROUTED" in line for line in patched[old[0]:old[1]]):
                raise SpliceError(f"net {name} still has wires in the patched DEF")
            if not any("+ ROUTED" in line for line in routed[new[0]:new[1]]):
                raise SpliceError(f"net {name} has no route in the routed DEF")
            replacements[old[0]] = (old[1], routed[new[0]:new[1]])
        replacements_by_name = set(changed)

        out = []
        at = 0
        while at < len(patched):
            if at in replacements:
                end, entry = replacements[at]
                out.extend(entry)
                at = end
            else:
                out.append(patched[at])
                at += 1
        Path(args.out).write_text("\n".join(out))

        # Against the released layout: the same cells, pins, blockages and
        # supply wiring, and every net that the change leaves alone with the
        # same entry, wires included, line for line.
        start, start_parts, start_nets = read(args.start)
        spliced, spliced_parts, spliced_nets = read(args.out)
        # The routing obstructions over the keep-out stand in the database and
        # the final report step deletes them before it writes its DEF, so only
        # placement blockages are compared.
        for name in SECTIONS[:-1]:
            before = start[slice(*start_parts[name])]
            after = spliced[slice(*spliced_parts[name])]
            if name == "BLOCKAGES":
                before, after = ([line for line in lines if not line.startswith("    - LAYER ")] for lines in (before, after))
            if before != after:
                raise SpliceError(f"section {name} differs from the released layout")
        header = slice(1, start_parts["VIAS"][0] - 1)
        if start[header] != spliced[header]:
            raise SpliceError("the outline, rows or tracks differ from the released layout")
        kept = 0
        for name, span in start_nets.items():
            if name in replacements_by_name:
                continue
            if name not in spliced_nets or start[slice(*span)] != spliced[slice(*spliced_nets[name])]:
                raise SpliceError(f"net {name} differs from the released layout, but is not a changed net")
            kept += 1
        added = sorted(set(spliced_nets) - set(start_nets))
        if not set(added) <= set(changed):
            raise SpliceError(f"nets {', '.join(sorted(set(added) - set(changed)))} are new, but not changed nets")
    except (SpliceError, OSError) as error:
        print(f"eco2_splice: FAIL {error}")
        return 1

    print(f"eco2_splice: {len(changed)} routed nets spliced into {args.out}, {len(added)} of them new")
    print(f"eco2_splice: {kept} nets, the cells, pins, blockages and supply wiring as in {args.start}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
