#!/usr/bin/env python3
# ----------------------------------------------------------------
# drc_summary.py  Where the detailed router's violations lie
# ----------------------------------------------------------------
"""Count the violations of a detailed-routing report (detailed_route
-output_drc), or the overflowed gcells of a global-routing congestion
report (global_route -congestion_report_file), by type, by layer and by
square of the die.

    python3 flow/scripts/drc_summary.py REPORT [--square UM] [--top N]

Every line of the report must be one that the router writes for a
violation; any other line, or a violation without a box, stops the
script with exit status 2, so that a report of another form is never
read as clean.
"""

import argparse
import collections
import re
import sys

TYPE = re.compile(r"^violation type:\s*(.+?)\s*$")
SOURCES = re.compile(r"^\s*srcs:")
CONGESTION = re.compile(r"^\s*(congestion information|comment):")
BOX = re.compile(
    r"^\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$")


def read(path):
    violations = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = TYPE.match(line)
            if match:
                if current is not None:
                    sys.exit(f"drc_summary: {path}:{number}: violation without a box")
                current = match.group(1)
                continue
            if SOURCES.match(line) or CONGESTION.match(line):
                continue
            match = BOX.match(line)
            if match and current is not None:
                x1, y1, x2, y2 = (float(value) for value in match.group(1, 2, 3, 4))
                violations.append((current, match.group(5), (x1 + x2) / 2, (y1 + y2) / 2))
                current = None
                continue
            print(f"drc_summary: {path}:{number}: unread line: {line.rstrip()}", file=sys.stderr)
            sys.exit(2)
    if current is not None:
        sys.exit(f"drc_summary: {path}: last violation has no box")
    return violations


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--square", type=float, default=10.0, help="side of a counting square, um")
    parser.add_argument("--top", type=int, default=10, help="squares listed")
    args = parser.parse_args()

    violations = read(args.report)
    print(f"violations: {len(violations)}")
    for title, key in (("types", lambda v: v[0]), ("layers", lambda v: v[1])):
        counts = collections.Counter(key(v) for v in violations)
        print(f"{title}: " + "  ".join(f"{name} {count}" for name, count in counts.most_common()))
    squares = collections.Counter(
        (int(v[2] // args.square * args.square), int(v[3] // args.square * args.square)) for v in violations)
    print(f"{args.square:g} um squares, lower left corner:")
    for (x, y), count in squares.most_common(args.top):
        print(f"  ({x}, {y}) {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
