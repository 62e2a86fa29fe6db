#!/usr/bin/env python3
"""Table of the cells that the ECO touched, with figures before and after."""

import csv
import sys


def tcl_list(line):
    """Split one line of a Tcl list with brace-grouped items."""
    items, depth, word = [], 0, ""
    for char in line.strip():
        if char == "{":
            depth += 1
            if depth == 1:
                continue
        elif char == "}":
            depth -= 1
            if depth == 0:
                items.append(word)
                word = ""
                continue
        elif char == " " and depth == 0:
            if word:
                items.append(word)
            word = ""
            continue
        word += char
    if word:
        items.append(word)
    return items


def figures(path):
    table = {}
    with open(path) as lines:
        for line in lines:
            name, slew, setup, hold = tcl_list(line)
            table[name] = (slew, setup, hold)
    return table


def main():
    touched_path, before_slow, before_fast, after_slow, after_fast, out_path = sys.argv[1:7]
    tables = [figures(path) for path in (before_slow, before_fast, after_slow, after_fast)]
    header = ["cell", "change", "master", "x_um", "y_um", "driver", "loads",
              "transition_ss_before_ns", "transition_ss_after_ns", "setup_ss_before_ns", "setup_ss_after_ns",
              "hold_ss_before_ns", "hold_ss_after_ns", "hold_ff_before_ns", "hold_ff_after_ns"]
    rows = []
    with open(touched_path) as lines:
        for line in lines:
            name, kind, before, master, x, y, drivers, loads = tcl_list(line)
            missing = [index for index, table in enumerate(tables) if name not in table]
            if missing:
                sys.exit(f"FAIL figures: no figures for {name}")
            bs, bf, as_, af = (table[name] for table in tables)
            drivers = " ".join(tcl_list(drivers)).replace("\\", "")
            rows.append([name, kind if before == "-" else f"{kind} from {before}", master, x, y,
                         drivers or "-", len(tcl_list(loads)),
                         bs[0], as_[0], bs[1], as_[1], bs[2], as_[2], bf[2], af[2]])
    with open(out_path, "w", newline="") as out:
        out.write("# Cells touched by the timing ECO, written by eco/cells_table.py from make eco-cells.\n")
        out.write("# Figures are the worst over the start pins around each cell (its driver and loads) in the\n")
        out.write("# functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and\n")
        out.write("# ff_n40C_1v95 (min RC), with 60 ps of hold uncertainty both before and after.\n")
        writer = csv.writer(out)
        writer.writerow(header)
        writer.writerows(rows)
    print(f"Wrote {len(rows)} cells to {out_path}")


if __name__ == "__main__":
    main()
