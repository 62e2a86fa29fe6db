#!/usr/bin/env python3
# Table of the nets and spare cells that the metal revision touched

import sys

HEADER = ["kind", "name", "transition_ss_before_ns", "transition_ss_after_ns", "setup_ss_before_ns",
          "setup_ss_after_ns", "hold_ss_before_ns", "hold_ss_after_ns", "hold_ff_before_ns", "hold_ff_after_ns"]


def figures(path):
    table = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if len(words) != 5:
                sys.exit(f"FAIL {path}:{number}: unparsable line")
            kind, name, slew, setup, hold = words
            name = name.strip("{}")
            table[(kind, name)] = (slew, setup, hold)
    return table


def main():
    before_slow, before_fast, after_slow, after_fast, out_path = sys.argv[1:6]
    tables = [figures(path) for path in (before_slow, before_fast, after_slow, after_fast)]
    keys = list(tables[2])
    if set(keys) != set(tables[0]) or set(keys) != set(tables[1]) or set(keys) != set(tables[3]):
        sys.exit("FAIL figures: the four files list different nets or cells")
    with open(out_path, "w") as out:
        out.write("# Nets and spare cells touched by the metal revision, written by eco/metal_touched.py from make\n")
        out.write("# metal-touched. Figures are the worst over each net's pins or each cell's used pins, in the\n")
        out.write("# grade's functional constraints with the layout's additions, at ss_100C_1v60 (max RC) and\n")
        out.write("# ff_n40C_1v95 (min RC): before on the grade's routed layout, after on the metal revision's.\n")
        out.write("# A dash stands for a net that did not exist before, or a pin with no timed path (a tied input).\n")
        out.write(",".join(HEADER) + "\n")
        worst_slew = 0.0
        for key in keys:
            bs, bf, as_, af = (table[key] for table in tables)
            out.write(",".join([key[0], key[1], bs[0], as_[0], bs[1], as_[1], bs[2], as_[2], bf[2], af[2]]) + "\n")
            if as_[0] != "-":
                worst_slew = max(worst_slew, float(as_[0]))
    print(f"Wrote {out_path}: {len(keys)} nets and cells, worst transition after {worst_slew:.3f} ns at ss")
    return 0


if __name__ == "__main__":
    sys.exit(main())
