#!/usr/bin/env python3
"""Port timing of one level against another's, from their read-back tables.

The read-back of a level's views (make read-views-level) writes, for each mode
and corner, the setup and hold slack of every port as the flat layout times it
(ports-reference-MODE-CORNER.txt), the same through the hand-off views
(ports-block-MODE-CORNER.txt), and each clock's latest and earliest arrival
(clocks-MODE-CORNER.txt). This report prints, for each table, the largest
change of a port's slack and of a clock's arrival from the first folder to the
second, with the port that shows it.

    compare_ports.py --modes "func shift" --corners "slow fast" BEFORE_DIR AFTER_DIR

The modes and corners are those that the read-back ran (make passes its own
lists).

It reports and judges nothing. A missing table, a line that does not parse, or
a port or clock that only one side has ends it with exit status 1.
"""
import argparse
import os
import re
import sys

LINE = re.compile(r"^(\S+)\s+\{(\S+)\s+(\S+)\}$")


def load(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line:
                continue
            match = LINE.match(line)
            if not match:
                raise ValueError(f"{path}:{number}: cannot read '{line}'")
            values = []
            for text in match.group(2, 3):
                values.append(None if text == "INF" else float(text))
            table[match.group(1)] = values
    if not table:
        raise ValueError(f"{path}: no line")
    return table


def largest(before, after, path):
    if set(before) != set(after):
        only = sorted(set(before) ^ set(after))
        raise ValueError(f"{path}: names on one side only: {' '.join(only[:5])}")
    result = []
    for column in (0, 1):
        worst = (0.0, "-")
        for name in sorted(before):
            a, b = before[name][column], after[name][column]
            if (a is None) != (b is None):
                raise ValueError(f"{path}: {name} is timed on one side only")
            if a is not None and abs(b - a) > abs(worst[0]):
                worst = (b - a, name)
        result.append(worst)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--modes", required=True, help="modes of the read-back, blank-separated")
    parser.add_argument("--corners", required=True, help="corners of the read-back, blank-separated")
    parser.add_argument("before_dir")
    parser.add_argument("after_dir")
    args = parser.parse_args()
    modes, corners = args.modes.split(), args.corners.split()
    if not modes or not corners:
        raise ValueError("no mode or no corner given")
    before_dir, after_dir = args.before_dir, args.after_dir
    print(f"# change from {before_dir} to {after_dir}, in ns")
    for mode in modes:
        for corner in corners:
            for kind, label, columns in (("ports-reference", "ports, flat layout", ("setup", "hold")),
                                         ("ports-block", "ports, hand-off views", ("setup", "hold")),
                                         ("clocks", "clock arrival", ("latest", "earliest"))):
                name = f"{kind}-{mode}-{corner}.txt"
                before = load(os.path.join(before_dir, name))
                after = load(os.path.join(after_dir, name))
                worst = largest(before, after, name)
                text = ", ".join(f"{column} {delta:+.4f} ({where})"
                                 for column, (delta, where) in zip(columns, worst))
                print(f"{mode} {corner} {label}: {len(after)} names; largest change {text}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        sys.exit(1)
