#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_bench_runs.py  Bench runs of two copies, line by line
# ----------------------------------------------------------------------------
"""Compare the bench lines and exit status of each run in two run folders.

Every line that differs is printed with its line number. The comparison
fails on a missing or empty file as on a difference. A run named with
--extended may add cases at the end: its lines up to the closing counts
must then equal the first copy's, and the added and changed lines are
printed.
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

# The bench's closing counts begin with the first port's counters
CLOSING = re.compile(r"^port 0  accepted ")


def read_run(folder, run):
    bench = folder / f"{run}.bench"
    status = folder / f"{run}.status"
    for path in (bench, status):
        if not path.is_file() or path.stat().st_size == 0:
            raise FileNotFoundError(f"{path} is missing or empty")
    return bench.read_text().splitlines(), status.read_text().strip()


def closing_start(lines):
    for number, line in enumerate(lines):
        if CLOSING.match(line):
            return number
    return None


def differences(first_lines, second_lines):
    changes = []
    matcher = difflib.SequenceMatcher(a=first_lines, b=second_lines, autojunk=False)
    for tag, a_start, a_end, b_start, b_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        changes += [f"  - {a_start + n + 1}: {line}" for n, line in enumerate(first_lines[a_start:a_end])]
        changes += [f"  + {b_start + n + 1}: {line}" for n, line in enumerate(second_lines[b_start:b_end])]
    return changes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("runs", nargs="+")
    parser.add_argument("--show", type=int, default=12, help="differing lines printed per run")
    parser.add_argument("--extended", action="append", default=[], help="a run that may add cases at its end")
    args = parser.parse_args()

    differing = 0
    for run in args.runs:
        try:
            first_lines, first_status = read_run(args.first, run)
            second_lines, second_status = read_run(args.second, run)
        except FileNotFoundError as error:
            print(f"{run:28s} FAIL {error}")
            differing += 1
            continue

        if run in args.extended:
            first_end = closing_start(first_lines)
            second_end = closing_start(second_lines)
            if first_end is None or second_end is None:
                print(f"{run:28s} FAIL no closing counts in one of the copies")
                differing += 1
                continue
            kept = second_lines[:first_end] == first_lines[:first_end]
            added = differences(first_lines, second_lines)
            if kept and first_status == second_status and added:
                print(f"{run:28s} extended, the first {first_end} lines the same, exit {first_status}; "
                      f"added and changed lines:")
                for line in added:
                    print(line)
                continue
            changes = [f"  the first {first_end} lines differ"] if not kept else []
            changes += [] if added else ["  no case was added"]
            changes += added
        else:
            changes = differences(first_lines, second_lines)

        if first_status != second_status:
            changes.insert(0, f"  exit status {first_status} against {second_status}")
        if changes:
            differing += 1
            print(f"{run:28s} DIFFER {len(changes)} lines")
            for line in changes[:args.show]:
                print(line)
        else:
            print(f"{run:28s} same, {len(first_lines)} lines, exit {first_status}")

    verdict = "FAIL" if differing else "PASS"
    print(f"compare_bench_runs: {verdict}, {differing} of {len(args.runs)} runs differ "
          f"({args.first} against {args.second})")
    return 1 if differing else 0


if __name__ == "__main__":
    sys.exit(main())
