#!/usr/bin/env python3
# Spare-cell groups of a layout

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description="List the spare_* groups of a DEF and check their tie cells.")
parser.add_argument("layout", help="placed or routed DEF")
parser.add_argument("--lef", required=True, help="technology and cell LEF files, comma-separated")
parser.add_argument("--table", help="write the groups to this CSV file as well")
parser.add_argument("--moved-from", help="earlier DEF of the same layout, to measure how far spare cells moved")
parser.add_argument("--share", nargs=2, type=float, metavar=("MIN", "MAX"),
                    help="least and largest share of the standard-cell area, in percent, that the spare cells may take")
arguments = parser.parse_args()

SPARE_NAME = re.compile(r"^(spare_\d+_\d+)_([a-z]+)(\d+)$")
FILL_MASTER = re.compile(r"^sky130_fd_sc_hd__fill_\d+$")
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
failures = []

# Read cell widths and the site from the LEF files
widths = {}
site_width = None
site_height = None
for path in arguments.lef.split(","):
    print(f"Reading {path}")
    text = open(path).read()
    macro = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif macro and words[:1] == ["SIZE"]:
            widths[macro] = float(words[1])
            macro = None
    site = re.search(r"^SITE unithd\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)
    if site:
        site_width, site_height = float(site.group(1)), float(site.group(2))
if site_width is None:
    sys.exit("FAIL no SITE unithd in the LEF files")


# Read the placed components of a DEF
def read_components(path):
    print(f"Reading {path}")
    units = None
    components = {}
    declared = None
    statement = ""
    with open(path) as layout:
        for line in layout:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
                continue
            if declared is None:
                match = re.match(r"^COMPONENTS (\d+) ;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            match = re.match(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+) ;", statement, re.S)
            if not match:
                sys.exit(f"FAIL {path}: cannot read component: {statement.strip().splitlines()[0]}")
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
            statement = ""
    if units is None or declared is None:
        sys.exit(f"FAIL {path}: no UNITS or COMPONENTS section")
    if len(components) != declared:
        sys.exit(f"FAIL {path}: COMPONENTS declares {declared} and holds {len(components)} placed")
    return components


components = read_components(arguments.layout)

# Collect the groups
groups = collections.defaultdict(dict)
for name, (master, x, y, orient) in components.items():
    match = SPARE_NAME.match(name)
    if match:
        if master not in widths:
            sys.exit(f"FAIL {name}: master {master} is not in the LEF files")
        groups[match.group(1)][name] = (master, x, y)
if not groups:
    sys.exit(f"FAIL {arguments.layout}: no spare_* groups")


def group_order(name):
    return tuple(int(number) for number in name.split("_")[1:])


# List each group's position and cells
rows = []
mixes = collections.Counter()
for group in sorted(groups, key=group_order):
    cells = groups[group]
    left = min(x for master, x, y in cells.values())
    right = max(x + widths[master] for master, x, y in cells.values())
    bottom = min(y for master, x, y in cells.values())
    top = max(y for master, x, y in cells.values()) + site_height
    masters = collections.Counter(master.replace("sky130_fd_sc_hd__", "") for master, x, y in cells.values())
    mix = " ".join(f"{master}x{count}" if count > 1 else master for master, count in sorted(masters.items()))
    mixes[mix] += 1
    rows.append((group, (left + right) / 2, (bottom + top) / 2, right - left, top - bottom, len(cells), mix))

common_mix = mixes.most_common(1)[0][0]
print(f"Mix of {mixes[common_mix]} of {len(rows)} groups: {common_mix}")
print(f"{'group':<14} {'x_um':>9} {'y_um':>9} {'width':>6} {'height':>6} {'cells':>5}")
for group, x, y, width, height, count, mix in rows:
    other = f"  {mix}" if mix != common_mix else ""
    print(f"{group:<14} {x:9.2f} {y:9.2f} {width:6.2f} {height:6.2f} {count:5d}{other}")
spare_cells = sum(row[5] for row in rows)
print(f"Groups: {len(rows)}, spare cells: {spare_cells}, largest group outline "
      f"{max(row[3] for row in rows):.2f} x {max(row[4] for row in rows):.2f} um")
if arguments.table:
    with open(arguments.table, "w") as table:
        table.write(f"# Generated by scripts/spare_cells.py from {arguments.layout}\n")
        table.write("group,x_um,y_um,cells,mix\n")
        for group, x, y, width, height, count, mix in rows:
            table.write(f"{group},{x:.2f},{y:.2f},{count},{mix}\n")
    print(f"Wrote {arguments.table}")

# Check that every group holds the same mix
if len(mixes) != 1:
    for mix, count in mixes.most_common():
        print(f"  {count} groups hold {mix}")
    failures.append(f"the groups hold {len(mixes)} different mixes")

# Check that each tie cell has a free site on both sides
# Only plain fill cells, which hold no poly, may stand in those sites.
by_row = collections.defaultdict(list)
for name, (master, x, y, orient) in components.items():
    if master in widths and not FILL_MASTER.match(master):
        by_row[round(y, 3)].append((x, x + widths[master], name, master))
ties = 0
crowded = []
for group, cells in groups.items():
    for name, (master, x, y) in cells.items():
        if master != TIE_MASTER:
            continue
        ties += 1
        start = x - site_width + 1e-3
        end = x + widths[master] + site_width - 1e-3
        neighbours = [other for other_start, other_end, other, other_master in by_row[round(y, 3)]
                      if other != name and other_start < end and start < other_end]
        if neighbours:
            crowded.append(f"{name} at ({x:.2f}, {y:.2f}) beside {', '.join(neighbours)}")
print(f"Tie cells: {ties}, with a cell in a neighbouring site: {len(crowded)}")
for line in crowded[:20]:
    print(f"  {line}")
if crowded:
    failures.append(f"{len(crowded)} tie cells without a free site on both sides")
if ties != len(groups):
    failures.append(f"{ties} tie cells in {len(groups)} groups")

# Share of the standard-cell area, taps included and fill and decap cells left out
if arguments.share:
    low, high = arguments.share
    spare_area = sum(widths[master] * site_height for cells in groups.values() for master, x, y in cells.values())
    cell_area = sum(widths[master] * site_height for master, x, y, orient in components.values()
                    if master in widths and not FILL_MASTER.match(master) and "__decap_" not in master)
    share = 100.0 * spare_area / cell_area
    print(f"Spare area: {spare_area:.0f} um2, {share:.2f}% of {cell_area:.0f} um2 of standard cells, {low} to {high}%")
    if not low <= share <= high:
        failures.append(f"spare cells take {share:.2f}% of the standard-cell area, outside {low} to {high}%")

# Measure how far the spare cells moved since the earlier layout
if arguments.moved_from:
    earlier = read_components(arguments.moved_from)
    distances = []
    for group, cells in groups.items():
        for name, (master, x, y) in cells.items():
            if name not in earlier:
                failures.append(f"{name} is not in {arguments.moved_from}")
                continue
            earlier_master, earlier_x, earlier_y, orient = earlier[name]
            if earlier_master != master:
                failures.append(f"{name} changed from {earlier_master} to {master}")
            distances.append((abs(x - earlier_x) + abs(y - earlier_y), name))
    missing = [name for name in earlier if SPARE_NAME.match(name) and name not in components]
    if missing:
        failures.append(f"{len(missing)} spare cells of {arguments.moved_from} are gone, such as {missing[0]}")
    if distances:
        distances.sort()
        moved = [distance for distance, name in distances if distance > 0]
        print(f"Moved since {arguments.moved_from}: {len(moved)} of {len(distances)} spare cells, "
              f"mean {sum(moved) / max(len(moved), 1):.2f} um of those, "
              f"largest {distances[-1][0]:.2f} um ({distances[-1][1]})")

if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)
print("PASS spare cells")
