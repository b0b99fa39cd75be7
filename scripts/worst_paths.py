#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# worst_paths.py  Worst paths of a sign-off run, split by cause
# ----------------------------------------------------------------------------
"""Print the worst setup and hold paths of a sign-off run's timing reports.

Each path's time is split into the launching and capturing clock arrivals
(their difference is the skew), the external delay at a port, the SRAM's
access, the cells and the wires. Exits 1 when a report is missing or a path
does not parse.
"""

import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
CELL_LINE = re.compile(rf"^\s*\d+\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)")
PIN_LINE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+[\^v]\s+(\S+)\s+\((\S+)\)")
TIME_LINE = re.compile(rf"^\s+({NUMBER})\s+({NUMBER})\s+(.*\S)\s*$")
SLACK_LINE = re.compile(rf"^\s+({NUMBER})\s+slack \((MET|VIOLATED)\)", re.M)


class ParseError(Exception):
    pass


def split_paths(text):
    paths = text.split("Startpoint: ")[1:]
    if not paths:
        raise ParseError("no path in the report")
    return paths


def half(lines):
    """Clock arrival, external delay, SRAM, cell and wire time of one half."""
    result = {"edge": None, "clock": None, "external": 0.0, "sram": 0.0, "cells": 0.0, "wires": 0.0, "count": 0}
    in_clock = True
    for line in lines:
        match = TIME_LINE.match(line)
        if match and result["edge"] is None and re.search(r"\((rise|fall) edge\)", line):
            result["edge"] = float(match.group(2))
            continue
        if match and match.group(3) in ("input external delay", "output external delay"):
            if in_clock:
                result["clock"] = float(match.group(2)) - float(match.group(1)) - result["edge"]
                in_clock = False
            result["external"] += float(match.group(1))
            continue
        cell = CELL_LINE.match(line)
        pin = PIN_LINE.match(line)
        if in_clock:
            if pin and not pin.group(5).startswith("sky130_fd_sc_hd__clk") and not pin.group(4).endswith("(in)"):
                if re.search(r"/(CLK|GATE|clk0|clk1)$", pin.group(4)):
                    result["clock"] = float(pin.group(3)) - (result["edge"] or 0.0)
                    in_clock = False
            continue
        if cell:
            if cell.group(5).endswith("(in)") or cell.group(6) == "in":
                result["wires"] += float(cell.group(3))
            elif "sram" in cell.group(6):
                result["sram"] += float(cell.group(3))
            else:
                result["cells"] += float(cell.group(3))
                result["count"] += 1
        elif pin:
            result["wires"] += float(pin.group(2))
    return result


def parse_path(text):
    start = re.match(r"(\S+)", text).group(1)
    end = re.search(r"^Endpoint: (\S+)", text, re.M)
    slack = SLACK_LINE.search(text)
    arrival = re.search(r"data arrival time", text)
    required = re.search(r"data required time", text)
    if not (end and slack and arrival and required):
        raise ParseError(f"path from {start} lacks an endpoint, slack or times")
    lines = text.splitlines()
    index = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch = half(lines[:index])
    rest = lines[index + 1:]
    index = next(i for i, line in enumerate(rest) if "data required time" in line)
    capture = half(rest[:index])
    # A max_delay path between the clocks has no capturing clock.
    unclocked = re.search(r"^\s+{0}\s+{0}\s+max_delay$".format(NUMBER), text, re.M) is not None
    if launch["clock"] is None or capture["clock"] is None and not unclocked:
        raise ParseError(f"path {start} to {end.group(1)}: no clock arrival found")
    if unclocked:
        launch["clock"] = capture["clock"] = None
    return {
        "start": start,
        "end": end.group(1),
        "slack": float(slack.group(1)),
        "launch": launch["clock"],
        "capture": capture["clock"],
        "skew": None if unclocked else capture["clock"] - launch["clock"],
        "external": launch["external"] + capture["external"],
        "sram": launch["sram"],
        "cells": launch["cells"],
        "count": launch["count"],
        "wires": launch["wires"],
    }


def report(path, count, title):
    if not path.is_file():
        raise ParseError(f"no report {path}")
    paths = sorted((parse_path(text) for text in split_paths(path.read_text())), key=lambda p: p["slack"])
    print(f"{title} ({path.parent.name}, {len(paths)} paths in the report)")
    print(f"{'Slack':>7} {'Launch':>7} {'Capture':>7} {'Skew':>7} {'Ext':>6} {'SRAM':>6} {'Cells':>6} {'n':>3} {'Wires':>6}  Startpoint -> Endpoint")
    for item in paths[:count]:
        clocks = " ".join(f"{item[key]:7.3f}" if item[key] is not None else f"{'-':>7}" for key in ("launch", "capture", "skew"))
        print(f"{item['slack']:7.3f} {clocks} "
              f"{item['external']:6.3f} {item['sram']:6.3f} {item['cells']:6.3f} {item['count']:3d} {item['wires']:6.3f}  "
              f"{item['start']} -> {item['end']}")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", type=Path, nargs="?", help="sign-off output folder, such as build/signoff/clos_im")
    parser.add_argument("--flow", type=Path, help="reports folder of the flow, with paths_slow.rpt and paths_fast.rpt")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--mode", default="func")
    arguments = parser.parse_args()
    try:
        if arguments.run:
            timing = arguments.run / "timing" / arguments.mode
            report(timing / "ss_100C_1v60" / "setup.rpt", arguments.count, "Worst setup paths, ss 1.60 V 100 C")
            report(timing / "ff_n40C_1v95" / "hold.rpt", arguments.count, "Worst hold paths, ff 1.95 V -40 C")
        if arguments.flow:
            report(arguments.flow / "paths_slow.rpt", arguments.count, "Worst setup paths with wires, slow corner")
            report(arguments.flow / "paths_fast.rpt", arguments.count, "Worst hold paths with wires, fast corner")
        if not (arguments.run or arguments.flow):
            raise ParseError("no sign-off run or flow reports given")
    except (ParseError, StopIteration, OSError) as error:
        print(f"FAIL worst_paths: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
