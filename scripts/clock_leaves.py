#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# clock_leaves.py  Spare-flop load on clock leaves, and the leaf table
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from pathlib import Path

SPARE_PIN = re.compile(r"^spare_x\d+y\d+_flop\d+/CLK$")
ESCAPE    = re.compile(r"\\(.)")
MAP_ENTRY = re.compile(r"^(\*\d+)\s+(\S+)\s*$")


class InputError(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def number(text, path, line_number):
    try:
        return float(text)
    except ValueError:
        raise InputError(f"{path}:{line_number}: '{text}' is not a number") from None


# ----------------------------------------------------------------------------
# Leaf report of clock_leaves.tcl
# ----------------------------------------------------------------------------
FIELDS = {
    "corner":    2,
    "wire":      2,
    "spare":     4,
    "spare_pin": 2,
    "unclocked": 2,
    "leaf":      13,
    "done":      2,
}


def read_leaves(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no leaf report {path}")
    report = {"leaves": {}, "spares": [], "unclocked": []}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        kind, *fields = line.split("\t")
        if FIELDS.get(kind) != len(fields):
            raise InputError(f"{path}:{line_number}: line does not parse: {line[:120]}")
        if kind == "leaf":
            (net, clock, gate, driver, cell, sinks, rise, fall, worst_pin, cluster, distance, tap, added) = fields
            if not sinks.isdigit():
                raise InputError(f"{path}:{line_number}: sink count '{sinks}' is not a number")
            report["leaves"][net] = {
                "clock": clock, "gate": gate, "driver": driver, "cell": cell, "sinks": int(sinks),
                "rise_ps": number(rise, path, line_number), "fall_ps": number(fall, path, line_number),
                "worst_pin": worst_pin, "cluster": cluster, "tap": tap,
                "distance_um": number(distance, path, line_number),
                "added_ff": number(added, path, line_number),
            }
        elif kind == "spare":
            report["spares"].append(fields[0])
        elif kind == "unclocked":
            report["unclocked"].append(fields[0])
        elif kind == "wire":
            report["wire"] = (fields[0], number(fields[1], path, line_number))
        elif kind == "spare_pin":
            report["spare_pin"] = (fields[0], number(fields[1], path, line_number))
        else:
            report[kind] = fields

    for section in ("corner", "wire", "spare_pin", "done"):
        if section not in report:
            raise InputError(f"{path}: no '{section}' line, the report is incomplete")
    if not report["leaves"]:
        raise InputError(f"{path}: no leaf net")
    if int(report["done"][0]) != len(report["leaves"]):
        raise InputError(f"{path}: {len(report['leaves'])} leaf lines, the report counts {report['done'][0]}")
    strays = [pin for pin in report["unclocked"] if not SPARE_PIN.match(pin)]
    if strays:
        raise InputError(f"{path}: {len(strays)} clock pins other than spare flops carry no clock, "
                         f"such as {strays[0]}")
    return report


# ----------------------------------------------------------------------------
# Parasitics with a spare flop on every leaf
# ----------------------------------------------------------------------------
# Each leaf net gets a grounded capacitor at its pin nearest the spare flop,
# which stands for the flop's clock pin and the new wire. The leaves are
# independent, so one file holds the change of every leaf.
def add_spare_loads(leaves_path, spef_path, out_path):
    report = read_leaves(leaves_path)
    leaves = report["leaves"]
    spef_path = Path(spef_path)
    if not spef_path.is_file():
        raise InputError(f"no parasitics {spef_path}")
    lines = spef_path.read_text().splitlines()

    # Name map, kept for the leaf nets and the instances of their taps
    wanted = set(leaves) | {leaf["tap"].rsplit("/", 1)[0] for leaf in leaves.values()}
    index_of = {}
    name_of = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            entry = MAP_ENTRY.match(line)
            if entry:
                name = plain(entry.group(2))
                if name in wanted:
                    index_of[name] = entry.group(1)
                    name_of[entry.group(1)] = name
            elif line.strip():
                break
    delimiter = ":"
    for line in lines[:40]:
        if line.startswith("*DELIMITER"):
            delimiter = line.split()[1]
    missing = sorted(net for net in leaves if net not in index_of)
    if missing:
        raise InputError(f"{spef_path}: {len(missing)} leaf nets are not in the name map, such as {missing[0]}")

    output = []
    done = set()
    at = 0
    while at < len(lines):
        line = lines[at]
        words = line.split()
        if not (words and words[0] == "*D_NET" and name_of.get(words[1]) in leaves):
            output.append(line)
            at += 1
            continue
        net = name_of[words[1]]
        leaf = leaves[net]
        instance, pin = leaf["tap"].rsplit("/", 1)
        if instance not in index_of:
            raise InputError(f"{spef_path}: tap instance {instance} of {net} is not in the name map")
        node = f"{index_of[instance]}{delimiter}{pin}"
        end = at
        while end < len(lines) and lines[end].strip() != "*END":
            end += 1
        if end == len(lines):
            raise InputError(f"{spef_path}: net {net} has no *END")
        section = lines[at:end + 1]
        if not any(entry.split()[:2] == ["*I", node] for entry in section if entry.startswith("*I")):
            raise InputError(f"{spef_path}: tap {leaf['tap']} is not a pin of {net}")
        try:
            cap_at = section.index("*CAP")
        except ValueError:
            raise InputError(f"{spef_path}: net {net} has no *CAP section") from None
        after = cap_at + 1
        largest = 0
        while after < len(section) and not section[after].startswith("*"):
            largest = max(largest, int(section[after].split()[0]))
            after += 1
        added_pf = leaf["added_ff"] / 1000.0
        section.insert(after, f"{largest + 1} {node} {added_pf:.6g}")
        section[0] = f"*D_NET {words[1]} {float(words[2]) + added_pf:.6g}"
        output.extend(section)
        done.add(net)
        at = end + 1

    missing = sorted(set(leaves) - done)
    if missing:
        raise InputError(f"{spef_path}: {len(missing)} leaf nets have no parasitics, such as {missing[0]}")
    Path(out_path).write_text("\n".join(output) + "\n")
    print(f"clock_leaves: {len(done)} leaf nets of {spef_path.name} each carry one spare flop "
          f"({report['spare_pin'][0]} clock pin {report['spare_pin'][1]:.3f} fF and "
          f"{report['wire'][0]} at {report['wire'][1]:.4f} fF/um)")


# ----------------------------------------------------------------------------
# Sign-off's register clock slews
# ----------------------------------------------------------------------------
# Register lines hold the pin, on_macro, tied, clocked, ideal and the rise
# and fall slews in ns.
def read_signoff(path):
    path = Path(path)
    if not path.is_file():
        raise InputError(f"no sign-off timing table {path}")
    slews = {}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "register":
            continue
        if len(fields) != 8 or fields[4] not in ("0", "1"):
            raise InputError(f"{path}:{line_number}: register line does not parse: {line[:120]}")
        if fields[4] == "1":
            slews[fields[1]] = number(fields[6], path, line_number) * 1000.0
    if not slews:
        raise InputError(f"{path}: no clocked register line")
    return slews


def cross_check(arguments):
    label = arguments.corner
    tolerance_ps = arguments.tolerance_ps
    signoff = read_signoff(arguments.signoff)
    leaves = read_leaves(arguments.leaves)["leaves"]
    worst_net = max(leaves, key=lambda net: leaves[net]["rise_ps"])
    worst = leaves[worst_net]
    signoff_pin = max(signoff, key=signoff.get)
    differences = []
    for net, leaf in leaves.items():
        if leaf["worst_pin"] not in signoff:
            raise InputError(f"{label}: {leaf['worst_pin']} of {net} is not among sign-off's clocked registers")
        differences.append(abs(leaf["rise_ps"] - signoff[leaf["worst_pin"]]))
    difference = worst["rise_ps"] - signoff[signoff_pin]
    print(f"clock_leaves: {label}: worst clock slew {worst['rise_ps']:.3f} ps at {worst['worst_pin']}, "
          f"sign-off {signoff[signoff_pin]:.3f} ps at {signoff_pin}, difference {difference:+.3f} ps; "
          f"largest difference at the {len(differences)} leaves' worst pins {max(differences):.3f} ps")
    if abs(difference) > tolerance_ps or max(differences) > tolerance_ps:
        raise InputError(f"{label}: the leaf slews differ from sign-off's by more than {tolerance_ps} ps")


# ----------------------------------------------------------------------------
# Leaf table
# ----------------------------------------------------------------------------
COLUMNS = [
    "net", "clock", "gate", "driver", "driver_cell", "sinks",
    "slew_ps", "headroom_ps",
    "spare_cluster", "distance_um", "added_ff",
    "slew_with_spare_ps", "headroom_with_spare_ps",
    "slow_slew_ps", "slow_slew_with_spare_ps",
]


def worst_of(leaf):
    return max(leaf["rise_ps"], leaf["fall_ps"])


def same_leaves(first, second, label):
    if set(first["leaves"]) != set(second["leaves"]):
        extra = sorted(set(first["leaves"]) ^ set(second["leaves"]))
        raise InputError(f"{label}: the leaf nets differ, such as {extra[0]}")


def write_table(arguments):
    typical = read_leaves(arguments.typical)
    typical_added = read_leaves(arguments.typical_with_spare)
    slow = read_leaves(arguments.slow)
    slow_added = read_leaves(arguments.slow_with_spare)
    same_leaves(typical, typical_added, "typical with spare")
    same_leaves(typical, slow, "slow")
    same_leaves(typical, slow_added, "slow with spare")

    limit = arguments.limit_ps
    rows = []
    for net, leaf in typical["leaves"].items():
        slew = worst_of(leaf)
        with_spare = worst_of(typical_added["leaves"][net])
        rows.append({
            "net": net, "clock": leaf["clock"], "gate": leaf["gate"], "driver": leaf["driver"].rsplit("/", 1)[0],
            "driver_cell": leaf["cell"].replace("sky130_fd_sc_hd__", ""), "sinks": leaf["sinks"],
            "slew_ps": f"{slew:.1f}", "headroom_ps": f"{limit - slew:.1f}",
            "spare_cluster": leaf["cluster"], "distance_um": f"{leaf['distance_um']:.1f}",
            "added_ff": f"{leaf['added_ff']:.1f}",
            "slew_with_spare_ps": f"{with_spare:.1f}", "headroom_with_spare_ps": f"{limit - with_spare:.1f}",
            "slow_slew_ps": f"{worst_of(slow['leaves'][net]):.1f}",
            "slow_slew_with_spare_ps": f"{worst_of(slow_added['leaves'][net]):.1f}",
            "order": (limit - slew, net),
        })
    rows.sort(key=lambda row: row.pop("order"))

    wire_layer, wire_ff = typical["wire"]
    master, pin_ff = typical["spare_pin"]
    with open(arguments.out, "w", newline="") as channel:
        channel.write(f"# Generated by make grade-clock-leaves (scripts/clock_leaves.tcl, scripts/clock_leaves.py) "
                      f"from {arguments.run}; typical corner against the {limit:g} ps limit, "
                      f"spare {master} clock pin {pin_ff:.3f} fF and {wire_layer} at {wire_ff:.4f} fF/um\n")
        writer = csv.DictWriter(channel, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)

    clocks = {}
    for row in rows:
        clocks[row["clock"]] = clocks.get(row["clock"], 0) + 1
    tight = sum(1 for row in rows if float(row["headroom_ps"]) < arguments.tight_ps)
    tight_with_spare = sum(1 for row in rows if float(row["headroom_with_spare_ps"]) < arguments.tight_ps)
    over_with_spare = sum(1 for row in rows if float(row["headroom_with_spare_ps"]) < 0)
    worst = rows[0]
    print(f"clock_leaves: {len(rows)} leaf nets ({', '.join(f'{count} {clock}' for clock, count in sorted(clocks.items()))}), "
          f"{sum(row['sinks'] for row in rows)} clock pins")
    print(f"clock_leaves: worst leaf {worst['net']} driven by {worst['driver']} ({worst['driver_cell']}, "
          f"{worst['sinks']} sinks): {worst['slew_ps']} ps, headroom {worst['headroom_ps']} ps, "
          f"{worst['slew_with_spare_ps']} ps with a spare flop of {worst['spare_cluster']} at {worst['distance_um']} um")
    print(f"clock_leaves: {tight} leaves under {arguments.tight_ps:g} ps of headroom, {tight_with_spare} with a spare "
          f"flop, {over_with_spare} over the limit with a spare flop")
    print(f"clock_leaves: wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    spef = commands.add_parser("spef")
    spef.add_argument("--leaves", required=True)
    spef.add_argument("--spef", required=True)
    spef.add_argument("--out", required=True)

    check = commands.add_parser("check")
    check.add_argument("--leaves", required=True)
    check.add_argument("--signoff", required=True)
    check.add_argument("--corner", required=True)
    check.add_argument("--tolerance-ps", type=float, default=0.1)

    table = commands.add_parser("table")
    table.add_argument("--typical", required=True)
    table.add_argument("--typical-with-spare", required=True)
    table.add_argument("--slow", required=True)
    table.add_argument("--slow-with-spare", required=True)
    table.add_argument("--limit-ps", type=float, default=150.0)
    table.add_argument("--tight-ps", type=float, default=10.0)
    table.add_argument("--run", required=True)
    table.add_argument("--out", required=True)

    arguments = parser.parse_args()
    try:
        if arguments.command == "spef":
            add_spare_loads(arguments.leaves, arguments.spef, arguments.out)
        elif arguments.command == "check":
            cross_check(arguments)
        else:
            write_table(arguments)
    except InputError as error:
        print(f"FAIL clock_leaves: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
