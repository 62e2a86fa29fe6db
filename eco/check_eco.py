#!/usr/bin/env python3
"""ECO limits: cells added or resized, and how far start cells moved."""

import math
import re
import sys

CELL_LIMIT = 1500
MOVE_LIMIT_UM = 10.0
FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")


def components(path):
    cells = {}
    units = None
    inside = False
    with open(path) as layout:
        for line in layout:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    cells[name] = (master, int(x), int(y))
    if units is None or not cells:
        sys.exit(f"FAIL read: no units or no placed components in {path}")
    return cells, units


def main():
    base_path, eco_path = sys.argv[1:3]
    print(f"Comparing {eco_path} with {base_path}")
    base, units = components(base_path)
    eco, _ = components(eco_path)
    base = {name: cell for name, cell in base.items() if not FILL.match(cell[0])}
    eco = {name: cell for name, cell in eco.items() if not FILL.match(cell[0])}

    added = [name for name in eco if name not in base]
    removed = [name for name in base if name not in eco]
    resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
    moves = {}
    for name in eco:
        if name in base:
            distance = math.hypot(eco[name][1] - base[name][1], eco[name][2] - base[name][2]) / units
            if distance > 0:
                moves[name] = distance
    farthest = max(moves.items(), key=lambda item: item[1], default=("none", 0.0))

    failures = 0
    count = len(added) + len(resized)
    verdict = "PASS" if count <= CELL_LIMIT else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} cells: {len(added)} added and {len(resized)} resized, at most {CELL_LIMIT}")
    verdict = "PASS" if farthest[1] <= MOVE_LIMIT_UM else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} moves: {len(moves)} start cells moved, farthest {farthest[0]} by {farthest[1]:.2f} um, "
          f"at most {MOVE_LIMIT_UM:.0f} um")
    verdict = "PASS" if not removed else "FAIL"
    failures += verdict == "FAIL"
    print(f"{verdict} removed: {len(removed)} start cells removed {' '.join(removed[:5])}")
    print(f"FIGURE eco_cells_added {len(added)}")
    print(f"FIGURE eco_cells_resized {len(resized)}")
    print(f"FIGURE eco_cells_moved {len(moves)}")
    if failures:
        print(f"FAIL ECO check: {failures} items")
        sys.exit(1)
    print("PASS ECO check")


if __name__ == "__main__":
    main()
