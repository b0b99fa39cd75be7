#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# endpoint_classes.py  Worst setup and hold slack of each endpoint class
# ----------------------------------------------------------------------------

import re
import sys
from pathlib import Path

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# The first class whose start and end patterns both match takes the path.
# A port is a start or end name without a hierarchy dot.
CLASSES = [
    ("single-cycle match",              r"^(u_request_grant|u_match|buffer\[\d\]\.u_queues)\.", r"^u_match\."),
    ("match to queue heads",            r"^u_match\.",                     r"^buffer\[\d\]\.u_queues\."),
    ("counter stop logic",              r".",                              r"^u_stats\."),
    ("SRAM clock gate enables",         r".",                              r"\.u_(write|read)_gate\.u_cell$"),
    ("SRAM read data, half-cycle",      r"\.u_sram$",                      r"."),
    ("address and write buses",         r".",                              r"\.u_sram$"),
    ("crossbar gather",                 r".",                              r"^u_crossbar\.word_data"),
    ("CRC paths",                       r".",                              r"crc"),
    ("input ports",                     r"^[^.]+$",                        r"."),
    ("output ports",                    r".",                              r"^[^.]+$"),
    ("other",                           r".",                              r"."),
]

PATH = re.compile(r"^Startpoint: (\S+).*?^Endpoint: (\S+).*?^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)",
                  re.M | re.S)


def classify(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    raise ValueError(f"no class for {start} -> {end}")


def worst(path):
    text = path.read_text()
    table = {}
    count = 0
    for block in text.split("\nStartpoint: ")[1:]:
        match = PATH.search("Startpoint: " + block)
        if not match:
            raise ValueError(f"{path}: a path without start, end or slack: {block[:80]!r}")
        start, end, slack = match.group(1), match.group(2), float(match.group(3))
        name = classify(start, end)
        count += 1
        if name not in table or slack < table[name][0]:
            table[name] = (slack, start, end)
    if count == 0:
        raise ValueError(f"{path}: no paths")
    return table, count


def main():
    prefix = sys.argv[1]
    try:
        setup, setup_count = worst(Path(prefix + ".setup.rpt"))
        hold, hold_count = worst(Path(prefix + ".hold.rpt"))
    except (OSError, ValueError) as error:
        print(f"endpoint_classes: {error}")
        return 1
    print(f"endpoint_classes: {setup_count} setup and {hold_count} hold endpoints of {prefix}")
    print(f"{'Class':32s} {'Setup, ss':>10s} {'Hold, ff':>10s}  Worst setup path")
    for name, _, _ in CLASSES:
        if name not in setup and name not in hold:
            continue
        setup_slack, start, end = setup.get(name, (float("nan"), "-", "-"))
        hold_slack = hold.get(name, (float("nan"),))[0]
        print(f"{name:32s} {setup_slack:+10.3f} {hold_slack:+10.3f}  {start} -> {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
