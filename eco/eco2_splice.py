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


def compare(start_path, layout_path, changed):
    """The layout against the released one: the same outline, cells, pins,
    placement blockages and supply wiring, and every net that the change
    leaves alone with the same entry, wires included, line for line."""
    start, start_parts, start_nets = read(start_path)
    layout, layout_parts, layout_nets = read(layout_path)

    # The routing obstructions over the keep-out stand in the database and
    # the final report step deletes them before it writes its DEF, so only
    # placement blockages are compared.
    for name in SECTIONS[:-1]:
        before = start[slice(*start_parts[name])]
        after = layout[slice(*layout_parts[name])]
        if name == "BLOCKAGES":
            before, after = ([line for line in lines if not line.startswith("    - LAYER ")] for lines in (before, after))
        if before != after:
            raise SpliceError(f"section {name} of {layout_path} differs from the released layout")
    header = slice(1, start_parts["VIAS"][0] - 1)
    if start[header] != layout[slice(1, layout_parts["VIAS"][0] - 1)]:
        raise SpliceError(f"the outline, rows or tracks of {layout_path} differ from the released layout")

    kept = 0
    for name, span in start_nets.items():
        if name in changed:
            continue
        if name not in layout_nets or start[slice(*span)] != layout[slice(*layout_nets[name])]:
            raise SpliceError(f"net {name} of {layout_path} differs from the released layout, but is not a changed net")
        kept += 1
    added = set(layout_nets) - set(start_nets)
    if not added <= set(changed):
        raise SpliceError(f"nets {', '.join(sorted(added - set(changed)))} are new, but not changed nets")
    for name in changed:
        if name not in layout_nets:
            raise SpliceError(f"changed net {name} is missing from {layout_path}")
        if name in start_nets and start[slice(*start_nets[name])] == layout[slice(*layout_nets[name])]:
            raise SpliceError(f"changed net {name} is the same as in the released layout")
    return kept, len(added)


def splice(args, changed):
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
        if not any("+ ROUTED" in line for line in routed[new[0]:new[1]]):
            raise SpliceError(f"net {name} has no route in the routed DEF")
        replacements[old[0]] = (old[1], routed[new[0]:new[1]])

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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    splice_command = commands.add_parser("splice", help="routed changed nets into the patched DEF, then compare")
    splice_command.add_argument("--patched", required=True, help="DEF with the new connections")
    splice_command.add_argument("--routed", required=True, help="DEF of the scratch session, with the changed nets routed")
    splice_command.add_argument("--out", required=True)
    compare_command = commands.add_parser("compare", help="a layout against the released one")
    compare_command.add_argument("--layout", required=True)
    for command in (splice_command, compare_command):
        command.add_argument("--changed", required=True, help="changed nets, one a line")
        command.add_argument("--start", required=True, help="DEF of the released layout that the change starts from")
    args = parser.parse_args()

    try:
        changed = {name for name in Path(args.changed).read_text().split("\n") if name}
        if not changed:
            raise SpliceError(f"{args.changed} lists no net")
        if args.command == "splice":
            splice(args, sorted(changed))
            layout = args.out
        else:
            layout = args.layout
        kept, added = compare(args.start, layout, changed)
    except (SpliceError, OSError) as error:
        print(f"eco2_splice: FAIL {error}")
        return 1

    if args.command == "splice":
        print(f"eco2_splice: {len(changed)} routed nets spliced into {layout}, {added} of them new")
    print(f"eco2_splice: {layout} keeps {kept} nets, the cells, pins, placement blockages and supply wiring "
          f"of {args.start}, and changes {len(changed)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
