#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bad_spares.py  Layouts with a spare cluster removed or misconnected
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path



# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------
# A section is cut into its statements, edited, and written back with its
# count renewed.
def split_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)(^END {name}\b)", text, re.M | re.S)
    if match is None:
        raise SystemExit(f"bad_spares: no {name} section")
    statements = [part.strip() for part in match.group(1).split(";") if part.strip()]
    return match, statements


def join_section(text, name, match, statements):
    body = "".join(f"    {statement} ;\n" for statement in statements)
    return text[:match.start()] + f"{name} {len(statements)} ;\n{body}" + text[match.start(2):]


def statement_name(statement):
    words = statement.split()
    return words[1] if len(words) > 1 and words[0] == "-" else None


def move_connection(nets, connection, target):
    source = next((i for i, s in enumerate(nets) if connection in s.split("+", 1)[0]), None)
    if source is None:
        raise SystemExit(f"bad_spares: {connection} is on no net")
    nets[source] = re.sub(r"\s*" + re.escape(connection), "", nets[source], count=1)
    words = nets[target].split(None, 2)
    nets[target] = f"{words[0]} {words[1]} {connection} {words[2] if len(words) > 2 else ''}".rstrip()


def placements(text):
    return {match.group(1): (int(match.group(2)), int(match.group(3))) for match in
            re.finditer(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M)}


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
# A cluster whose flop is clocked also leaves its HI net and the flop's pin
# on a clock leaf.
def without_cluster(text, key):
    prefix = f"spare_{key}_"
    match, components = split_section(text, "COMPONENTS")
    kept = [s for s in components if not (statement_name(s) or "").startswith(prefix)]
    if len(kept) == len(components):
        raise SystemExit(f"bad_spares: no cluster {key}")
    text = join_section(text, "COMPONENTS", match, kept)
    match, nets = split_section(text, "NETS")
    kept = [s for s in nets if statement_name(s) not in (f"spare_{key}_lo", f"spare_{key}_hi")]
    clock = f"( {prefix}flop0 CLK )"
    kept = [re.sub(r"\s*" + re.escape(clock), "", s, count=1) for s in kept]
    if any(f"( {prefix}" in s for s in kept):
        raise SystemExit(f"bad_spares: cluster {key} has pins on nets other than its tie net")
    return join_section(text, "NETS", match, kept)


def with_functional_input(text, cell, pin):
    match, nets = split_section(text, "NETS")
    connection = f"( {cell} {pin} )"
    target = None
    for index, statement in enumerate(nets):
        name = statement_name(statement)
        pins = re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0])
        if name and not name.startswith("spare_") and len(pins) >= 2 \
                and not any(inst == "PIN" or inst.startswith("spare_") for inst, _ in pins):
            target = index
            break
    if target is None:
        raise SystemExit("bad_spares: no functional net found")
    move_connection(nets, connection, target)
    return join_section(text, "NETS", match, nets), statement_name(nets[target])


# The flop's clock pin moved to the output of the nearest clock gate, or to
# its cluster's tie net
def with_gated_clock(text, key):
    flop = f"spare_{key}_flop0"
    places = placements(text)
    match, nets = split_section(text, "NETS")
    gated = []
    for index, statement in enumerate(nets):
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+", 1)[0]):
            if pin == "GCLK" and instance in places:
                gated.append((abs(places[instance][0] - places[flop][0]) + abs(places[instance][1] - places[flop][1]),
                              index, instance))
    if not gated:
        raise SystemExit("bad_spares: no net driven by a clock gate")
    _, target, gate = min(gated)
    move_connection(nets, f"( {flop} CLK )", target)
    return join_section(text, "NETS", match, nets), f"{statement_name(nets[target])} of clock gate {gate}"


def with_tied_clock(text, key):
    match, nets = split_section(text, "NETS")
    target = next((i for i, s in enumerate(nets) if statement_name(s) == f"spare_{key}_lo"), None)
    if target is None:
        raise SystemExit(f"bad_spares: no net spare_{key}_lo")
    move_connection(nets, f"( spare_{key}_flop0 CLK )", target)
    return join_section(text, "NETS", match, nets), f"spare_{key}_lo"


def southwest_cluster(text):
    best = None
    for match in re.finditer(r"^\s*- spare_(x\d+y\d+)_tie \S+ \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        key, x, y = match.group(1), int(match.group(2)), int(match.group(3))
        if best is None or x + y < best[0]:
            best = (x + y, key)
    if best is None:
        raise SystemExit("bad_spares: no placed spare tie cell")
    return best[1]


def main():
    parser = argparse.ArgumentParser(description="Write DEFs with a spare cluster removed or misconnected.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True, help="folder for the bad DEFs")
    parser.add_argument("--cluster", help="cluster to remove, such as x0y0; default the one nearest the southwest corner")
    parser.add_argument("--input", default=None, help="spare input moved to a functional net, such as spare_x3y2_inv0/A")
    parser.add_argument("--clock-cases", action="store_true",
                        help="also write a clocked spare flop moved to a gated leaf and to its tie net")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    key = args.cluster or southwest_cluster(text)
    removed = without_cluster(text, key)
    (out / "spares_cluster_removed.def").write_text(removed)
    print(f"bad_spares: spares_cluster_removed.def lacks cluster {key}")

    if args.input:
        cell, pin = args.input.split("/")
    else:
        cell, pin = f"spare_{key}_inv0", "A"
    moved, net = with_functional_input(text, cell, pin)
    (out / "spares_functional_input.def").write_text(moved)
    print(f"bad_spares: spares_functional_input.def has {cell}/{pin} on net {net}")

    if args.clock_cases:
        for name, case in (("gated_clock", with_gated_clock), ("tied_clock", with_tied_clock)):
            bad, net = case(text, key)
            (out / f"spares_{name}.def").write_text(bad)
            print(f"bad_spares: spares_{name}.def has spare_{key}_flop0/CLK on {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
