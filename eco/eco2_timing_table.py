#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_timing_table.py  Before-and-after tables of the change's timing
# ----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

MODES   = ("func", "shift")
CORNERS = ("slow", "fast")
GOAL_NS = 0.05


class InputError(Exception):
    pass


def read_rows(path):
    if not path.is_file():
        raise InputError(f"no report {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if not fields[0]:
            raise InputError(f"{path}:{number}: empty line")
        rows.setdefault(fields[0], []).append(fields[1:])
    if "design" not in rows:
        raise InputError(f"{path}: no design line")
    return rows


def number(text):
    return None if text in ("-", "") else float(text)


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def show(value, digits=3):
    return "-" if value is None else f"{value:+.{digits}f}"


def leaf_worst(rows):
    """Worst slack in and out of the registers of each leaf: leaf -> (count, setup, hold)."""
    leaves = {}
    for leaf, cell, slew, in_max, in_min, out_max, out_min in rows.get("leaf", []):
        setup = [number(value) for value in (in_max + "," + out_max).split(",")]
        hold = [number(value) for value in (in_min + "," + out_min).split(",")]
        count, old_setup, old_hold = leaves.get(leaf, (0, None, None))
        leaves[leaf] = (count + 1, worst([old_setup] + setup), worst([old_hold] + hold))
    return leaves


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    folder = Path(args.dir)

    try:
        reports = {(layout, mode, corner): read_rows(folder / f"{layout}_{mode}_{corner}.tsv")
                   for layout in (args.before, args.after) for mode in MODES for corner in CORNERS}
        slews = {}
        for layout in (args.before, args.after):
            path = folder / f"{layout}_clock_slew.tsv"
            if not path.is_file():
                raise InputError(f"no report {path}")
            for line in path.read_text().splitlines():
                leaf, pins, slew, pin = line.split("\t")
                slews[(layout, leaf)] = (int(pins), float(slew), pin)
    except (InputError, ValueError) as error:
        print(f"FAIL eco2_timing_table: {error}")
        return 1

    out = []
    failures = []

    # Whole design
    out.append("Worst slack of the whole design, ns, and limits broken (slew, load, fanout)")
    out.append(f"{'Mode':6}  {'Corner':6}  {'Setup 2.0':>10}  {'Setup 2.1':>10}  {'Hold 2.0':>10}  {'Hold 2.1':>10}  {'Limits 2.0':>11}  {'Limits 2.1':>11}")
    for mode in MODES:
        for corner in CORNERS:
            before = reports[(args.before, mode, corner)]["design"][0]
            after = reports[(args.after, mode, corner)]["design"][0]
            out.append(f"{mode:6}  {corner:6}  {show(number(before[0])):>10}  {show(number(after[0])):>10}  "
                       f"{show(number(before[1])):>10}  {show(number(after[1])):>10}  "
                       f"{'/'.join(before[2:5]):>11}  {'/'.join(after[2:5]):>11}")
            for side, value in (("setup", number(after[0])), ("hold", number(after[1]))):
                if value < GOAL_NS:
                    failures.append(f"{side} {value:+.3f} ns in {mode} at {corner}, under the goal of {GOAL_NS} ns")
            if any(int(count) > 0 for count in after[2:5]):
                failures.append(f"{'/'.join(after[2:5])} slew, load and fanout limits broken in {mode} at {corner}")

    # New cells
    out.append("")
    out.append("Worst slack through the new cells, ns (setup at slow, hold at fast)")
    out.append(f"{'Port':4}  {'Use':10}  {'Pin':34}  {'func setup':>10}  {'func hold':>10}  {'shift setup':>11}  {'shift hold':>10}")
    cells = {}
    for mode in MODES:
        for corner in CORNERS:
            for port, use, pin, setup, hold in reports[(args.after, mode, corner)].get("cell", []):
                entry = cells.setdefault((int(port), use, pin), {})
                entry[(mode, corner)] = (number(setup), number(hold))
    if not cells:
        failures.append("no new cell in the reports of release 2.1")
    for (port, use, pin), entry in sorted(cells.items()):
        out.append(f"{port:<4}  {use:10}  {pin:34}  {show(entry[('func', 'slow')][0]):>10}  {show(entry[('func', 'fast')][1]):>10}  "
                   f"{show(entry[('shift', 'slow')][0]):>11}  {show(entry[('shift', 'fast')][1]):>10}")

    # Moved loads
    out.append("")
    out.append("Worst slack through the loads moved from first_q to a relay, ns (setup at slow, hold at fast)")
    out.append(f"{'Port':4}  {'Pin':24}  {'Net 2.1':38}  {'Mode':5}  {'Setup 2.0':>10}  {'Setup 2.1':>10}  "
               f"{'Hold 2.0':>10}  {'Hold 2.1':>10}")
    moved = {}
    for layout in (args.before, args.after):
        for mode in MODES:
            for corner in CORNERS:
                for port, pin, net, setup, hold in reports[(layout, mode, corner)].get("moved", []):
                    entry = moved.setdefault((int(port), pin), {"net": None})
                    entry[(layout, mode, corner)] = (number(setup), number(hold))
                    if layout == args.after:
                        entry["net"] = net
    for (port, pin), entry in sorted(moved.items()):
        for mode in MODES:
            values = [entry.get((layout, mode, corner), (None, None))[side]
                      for layout, corner, side in ((args.before, "slow", 0), (args.after, "slow", 0),
                                                   (args.before, "fast", 1), (args.after, "fast", 1))]
            out.append(f"{port:<4}  {pin:24}  {entry['net'] or '-':38}  {mode:5}  "
                       + "  ".join(f"{show(value):>10}" for value in values))
            # Shift mode may hold no path through a functional load.
            for side, value in (("setup", values[1]), ("hold", values[3])):
                if (value is None and mode == "func") or (value is not None and value < GOAL_NS):
                    failures.append(f"{side} {show(value)} ns at the moved load {pin} in {mode}")
    if not moved:
        out.append("none")

    # Changed nets
    out.append("")
    out.append("Drivers of the changed nets at the slow corner, func: slew, load and the limits broken (value/limit)")
    out.append(f"{'Net':44}  {'Driver':40}  {'Slew ns':>7}  {'Load fF':>7}  Over")
    for net, driver, slew, load, over in reports[(args.after, "func", "slow")].get("net", []):
        out.append(f"{net:44}  {driver:40}  {float(slew):7.3f}  {float(load):7.1f}  {over}")

    # Leaf registers
    out.append("")
    out.append("Registers of the changed leaves: worst slack into and out of them, ns")
    out.append(f"{'Leaf':26}  {'Regs':>4}  {'Mode':5}  {'Setup 2.0':>10}  {'Setup 2.1':>10}  {'Hold 2.0':>10}  {'Hold 2.1':>10}")
    for mode in MODES:
        before_setup = leaf_worst(reports[(args.before, mode, "slow")])
        before_hold = leaf_worst(reports[(args.before, mode, "fast")])
        after_setup = leaf_worst(reports[(args.after, mode, "slow")])
        after_hold = leaf_worst(reports[(args.after, mode, "fast")])
        for leaf in sorted(after_setup):
            count = after_setup[leaf][0]
            out.append(f"{leaf:26}  {count:4}  {mode:5}  {show(before_setup.get(leaf, (0, None))[1]):>10}  "
                       f"{show(after_setup[leaf][1]):>10}  {show(before_hold.get(leaf, (0, None, None))[2]):>10}  "
                       f"{show(after_hold[leaf][2]):>10}")

    # Clock slews
    out.append("")
    out.append("Clock pin slew of the changed leaves at typical, ps (limit 150)")
    out.append(f"{'Leaf':26}  {'Pins 2.0':>8}  {'Pins 2.1':>8}  {'Slew 2.0':>8}  {'Slew 2.1':>8}  Worst pin in 2.1")
    for (layout, leaf), (pins, slew, pin) in sorted(slews.items()):
        if layout != args.after:
            continue
        before = slews.get((args.before, leaf), (0, None, ""))
        out.append(f"{leaf:26}  {before[0]:8}  {pins:8}  {before[1]:8.1f}  {slew:8.1f}  {pin}")
        if slew > 150.0:
            failures.append(f"clock slew {slew:.1f} ps on {leaf}, over 150 ps")

    out.append("")
    for failure in failures:
        out.append(f"MISS {failure}")
    out.append(f"eco2_timing_table: {len(failures)} misses against the goals and limits")
    Path(args.out).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
