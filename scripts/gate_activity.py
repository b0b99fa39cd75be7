#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gate_activity.py  Enabled share of the gated SRAM clock pins
# ----------------------------------------------------------------------------
"""Tabulate the macro clock edges that the bank monitor printed in a run."""

import argparse
import re
import sys
from pathlib import Path

BANKS = [f"buffer[{buffer}].u_bank_{bank}" for buffer in range(4) for bank in range(2)]
FIELDS = ["cycles", "write_edges", "read_edges", "write_selects", "read_selects",
          "grant_cycles", "grant_write_selects", "grant_read_selects"]
LINE = re.compile(r"^GATE_ACTIVITY \S*\.(buffer\[\d\]\.u_bank_\d)\.u_gate_activity "
                  + " ".join(rf"{field} (\d+)" for field in FIELDS) + r"$")


def share(edges, pins, cycles):
    return 100.0 * edges / (pins * cycles)


def read_counts(log, status):
    problems = []
    counts = {}
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if "GATE_ACTIVITY" not in line:
            continue
        if line.startswith("ERROR"):
            problems.append(line.split("GATE_ACTIVITY ", 1)[-1])
            continue
        match = LINE.match(line)
        if not match:
            problems.append(f"unparsed line: {line}")
            continue
        bank = match.group(1)
        if bank in counts:
            problems.append(f"{bank}: counted twice")
        counts[bank] = dict(zip(FIELDS, map(int, match.groups()[1:])))

    for bank in BANKS:
        if bank not in counts:
            problems.append(f"{bank}: no count")
        elif counts[bank]["cycles"] == 0 or counts[bank]["grant_cycles"] == 0:
            problems.append(f"{bank}: no core cycle counted")
    for bank in counts:
        if bank not in BANKS:
            problems.append(f"{bank}: not a bank of the block")

    closing = [line for line in lines if line.startswith("BENCH ")]
    if not closing or closing[-1] != "BENCH PASS":
        problems.append("the run did not end with BENCH PASS")
    if status != "0":
        problems.append(f"the simulator exited with status {status or 'none'}")
    return counts, problems


def table(counts, run, limit):
    rows = [f"Gated SRAM clock pins, {run}", "",
            f"{'Bank':22s}{'Cycles':>8s}{'Write edges':>13s}{'Read edges':>12s}{'Enabled':>9s}"]
    for bank in BANKS:
        count = counts[bank]
        edges = count["write_edges"] + count["read_edges"]
        rows.append(f"{bank:22s}{count['cycles']:8d}{count['write_edges']:13d}{count['read_edges']:12d}"
                    f"{share(edges, 2, count['cycles']):8.1f}%")
    cycles = counts[BANKS[0]]["cycles"]
    writes = sum(counts[bank]["write_edges"] for bank in BANKS)
    reads = sum(counts[bank]["read_edges"] for bank in BANKS)
    run_share = share(writes + reads, 16, cycles)
    rows.append(f"{'all 16 pins':22s}{cycles:8d}{writes:13d}{reads:12d}{run_share:8.1f}%")

    grant_cycles = counts[BANKS[0]]["grant_cycles"]
    grant_writes = sum(counts[bank]["grant_write_selects"] for bank in BANKS)
    grant_reads = sum(counts[bank]["grant_read_selects"] for bank in BANKS)
    grant_share = share(grant_writes + grant_reads, 16, grant_cycles)
    rows.append(f"{'grant window':22s}{grant_cycles:8d}{grant_writes:13d}{grant_reads:12d}{grant_share:8.1f}%")
    rows += ["", f"enabled share {run_share:.1f}% of the run's pin cycles, limit {limit:.1f}%",
             f"enabled share {grant_share:.1f}% while every link is granted in every slot, "
             "from the selects, with no limit"]
    return rows, run_share


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, required=True)
    parser.add_argument("--status", type=Path, required=True)
    parser.add_argument("--run", required=True, help="the run's name in the table's title")
    parser.add_argument("--limit", type=float, required=True, help="largest enabled share of the run, in %%")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    for path in (args.log, args.status):
        if not path.is_file():
            print(f"FAIL gate_activity: no {path}")
            return 1
    counts, problems = read_counts(args.log, args.status.read_text().strip())
    if problems:
        for problem in problems:
            print(f"FAIL gate_activity: {problem}")
        args.out.unlink(missing_ok=True)
        return 1

    rows, run_share = table(counts, args.run, args.limit)
    args.out.write_text("\n".join(rows) + "\n")
    print("\n".join(rows))
    if run_share > args.limit:
        print(f"FAIL gate_activity: {run_share:.1f}% of the pin cycles enabled, over {args.limit:.1f}%")
        return 1
    print(f"PASS gate_activity: {run_share:.1f}% of the pin cycles enabled")
    return 0


if __name__ == "__main__":
    sys.exit(main())
