#!/usr/bin/env python3
# Spare-cell budget and table of the metal revision

import argparse
import collections
import re
import sys

COUNTERS = ["dropped", "order_err", "incomplete", "overrun", "ring_err"]
READ_BITS = [0, 1, 4]
OUTPUTS = {"X", "Y", "Q", "Q_N", "HI", "LO"}


# Words of a Tcl list, with braced words kept whole
def tcl_words(text):
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif depth:
            word += char
        elif char.isspace():
            if word:
                words.append(word)
                word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def read_patch(path):
    text = open(path).read()
    tables = {}
    for name in ("metal_cells", "metal_loads"):
        match = re.search(r"set %s \{(.*?)\n\}" % name, text, re.S)
        if not match:
            sys.exit(f"FAIL {path}: no table {name}")
        tables[name] = tcl_words(match.group(1))
    cells = []
    words = tables["metal_cells"]
    for index in range(0, len(words), 3):
        cell, function, pins = words[index:index + 3]
        pairs = tcl_words(pins)
        cells.append((cell, function, dict(zip(pairs[::2], pairs[1::2]))))
    return cells


# Places and masters of the components, and each net's pins, from a DEF
def read_def(path):
    places, nets = {}, {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (match.group(2).replace("sky130_fd_sc_hd__", ""),
                                    int(match.group(3)) / 1000, int(match.group(4)) / 1000)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1).replace("\\", "")
                    nets[current] = []
                if current is not None and not line.lstrip().startswith(("+", "NEW")):
                    for inst, pin in re.findall(r"\( (\S+) (\S+) \)", line):
                        if inst != "PIN":
                            nets[current].append((inst.replace("\\", ""), pin))
    return places, nets


# Pin capacitances and the load at which each output reaches 1.0 ns at ss
def read_liberty(path, masters):
    text = open(path).read()
    caps, reach = {}, {}
    for master in masters:
        start = text.find(f'cell ("sky130_fd_sc_hd__{master}")')
        if start < 0:
            sys.exit(f"FAIL {path}: no cell {master}")
        end = text.find('\n    cell ("', start + 10)
        block = text[start:end if end > 0 else len(text)]
        for pin, body in re.findall(r'pin \("(\w+)"\) \{(.*?)\n        \}', block, re.S):
            cap = re.search(r"\n\s*capacitance : ([\d.]+)", body)
            if cap:
                caps[(master, pin)] = float(cap.group(1)) * 1000
        best = None
        for kind in ("rise_transition", "fall_transition"):
            for table in re.findall(kind + r' \("\w+"\) \{(.*?)\}', block, re.S):
                slews = [float(x) for x in re.search(r'index_1\s*\("([^"]+)"\)', table).group(1).split(",")]
                loads = [float(x) for x in re.search(r'index_2\s*\("([^"]+)"\)', table).group(1).split(",")]
                rows = [[float(x) for x in row.split(",")]
                        for row in re.findall(r'"([^"]+)"', re.search(r"values\s*\((.*?)\);", table, re.S).group(1))]
                row = rows[min(range(len(slews)), key=lambda k: abs(slews[k] - 0.3))]
                for k in range(len(loads) - 1):
                    if row[k] <= 1.0 < row[k + 1]:
                        load = loads[k] + (1.0 - row[k]) * (loads[k + 1] - loads[k]) / (row[k + 1] - row[k])
                        best = load if best is None else min(best, load)
        if best is not None:
            reach[master] = best * 1000
    return caps, reach


# Total capacitance of each net in a SPEF, in fF
def read_spef(path, names):
    caps = {}
    scale = 1.0
    name_map = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1000.0, "FF": 1.0}[unit.upper()]
            elif line.startswith("*") and re.match(r"\*\d+ ", line):
                index, name = line.split()[:2]
                name_map[index] = name.replace("\\", "")
            elif line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                name = name_map.get(key, key).replace("\\", "")
                if name in names:
                    caps[name] = float(total) * scale
    return caps


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def groups_of(places):
    groups = collections.defaultdict(dict)
    for name, (master, x, y) in places.items():
        match = re.match(r"(spare_\d+_\d+)_(\w+)$", name)
        if match:
            groups[match.group(1)][name] = (master, x, y)
    return groups


def budget(options):
    places, _ = read_def(options.grade_def)
    groups = groups_of(places)
    masters = sorted({master for cells in groups.values() for master, _, _ in cells.values()} - {"conb_1"})
    _, reach = read_liberty(options.liberty, masters)

    # Registers of the change
    print("Registers of the change (lower-left corner, um):")
    points = []
    for counter in COUNTERS:
        bits = [places[f"u_regs.{counter}[{bit}]$_DFF_PP0_"] for bit in range(16)]
        xs = [x for _, x, _ in bits]
        ys = [y for _, _, y in bits]
        _, x15, y15 = bits[15]
        print(f"  {counter.upper():10s} bit 15 at ({x15:7.1f}, {y15:6.1f}), all 16 bits within "
              f"x {min(xs):.1f}-{max(xs):.1f}, y {min(ys):.1f}-{max(ys):.1f}")
        points += [(x, y) for _, x, y in bits]
    for bit in READ_BITS:
        _, x, y = places[f"u_regs.read_word[{bit}]$_DFFE_PP_"]
        print(f"  read data bit {bit} at ({x:7.1f}, {y:6.1f})")
        points.append((x, y))
    box = (min(p[0] for p in points), min(p[1] for p in points), max(p[0] for p in points), max(p[1] for p in points))
    print(f"  box of these registers: x {box[0]:.1f}-{box[2]:.1f}, y {box[1]:.1f}-{box[3]:.1f}")

    # Groups by their distance from that box
    def from_box(point):
        dx = max(box[0] - point[0], 0, point[0] - box[2])
        dy = max(box[1] - point[1], 0, point[1] - box[3])
        return dx + dy
    centres = {}
    for group, cells in groups.items():
        centres[group] = (sum(x for _, x, _ in cells.values()) / len(cells), sum(y for _, _, y in cells.values()) / len(cells))
    near = sorted((from_box(centre), group) for group, centre in centres.items() if from_box(centre) <= options.reach)
    print(f"\nGroups within {options.reach:.0f} um of the box: {len(near)}")
    for gap, group in near:
        print(f"  {group:12s} centre ({centres[group][0]:7.1f}, {centres[group][1]:6.1f}), {gap:5.0f} um from the box")

    # Cells of each type within reach, and the load each drives to 1.0 ns
    counts = collections.Counter(master for _, group in near for master, _, _ in groups[group].values())
    print("\nCells within reach, by type, with the load at 1.0 ns of output transition at ss:")
    for master in sorted(counts):
        figure = f"{reach[master]:6.1f} fF" if master in reach else "     -"
        print(f"  {master:10s} {counts[master]:3d}  {figure}")


def table(options):
    cells = read_patch(options.patch)
    places, nets = read_def(options.layout_def)
    masters = sorted({places[cell][0] for cell, _, _ in cells} | {m for m, _, _ in places.values() if m.startswith("sdf")})
    pin_masters = {places[inst][0] for net in nets.values() for inst, _ in net if inst in places}
    caps, reach = read_liberty(options.liberty, sorted(set(masters) | pin_masters - {"sky130_sram_2kbyte_1rw1r_32x512_8"}))
    outputs = {pins[pin] for _, _, pins in cells for pin in pins if pin in OUTPUTS}
    wire = read_spef(options.spef, outputs)
    failures = 0
    rows = []
    for cell, function, pins in cells:
        master, x, y = places[cell]
        group = re.sub(r"_[a-z]+\d+$", "", cell)
        output = next(pins[pin] for pin in pins if pin in OUTPUTS)
        far = max(distance((x, y), places[inst][1:]) for inst, _ in nets[output] if inst in places)
        pin_load = sum(caps.get((places[inst][0], pin), 0.0) for inst, pin in nets[output] if (inst, pin) != (cell, "X")
                       and (inst, pin) != (cell, "Y"))
        if output not in wire:
            print(f"FAIL {output}: no parasitics in {options.spef}")
            failures += 1
            continue
        load = wire[output] + pin_load
        limit = reach[master]
        status = "PASS" if load <= limit else "FAIL"
        failures += status == "FAIL"
        print(f"{status} {cell}: {function}; output {output}, {far:.0f} um to its farthest pin, "
              f"{load:.1f} fF of {limit:.1f} fF")
        connections = " ".join(f"{pin}={net}" for pin, net in pins.items())
        rows.append([group, cell, master, function, connections, f"{far:.1f}", f"{load:.1f}", f"{limit:.1f}"])

    # Cells left in the groups within reach of the used ones
    groups = groups_of(places)
    used = collections.Counter(places[cell][0] for cell, _, _ in cells)
    with open(options.out, "w") as handle:
        handle.write(f"# Generated by eco/metal_spares.py from {options.patch}, {options.layout_def} and {options.spef}\n")
        handle.write("group,cell,master,function,nets,distance_um,load_ff,load_at_1ns_ff\n")
        for row in rows:
            handle.write(",".join(f'"{field}"' if "," in field else field for field in row) + "\n")
    print(f"Wrote {options.out}: {len(rows)} spare cells in {len({row[0] for row in rows})} groups")
    print("Used by type: " + ", ".join(f"{master} {count}" for master, count in sorted(used.items())))
    if failures:
        print(f"FAIL spare table: {failures} outputs over their load at 1.0 ns")
        return 1
    print("PASS spare table")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Spare-cell budget and table of the metal revision.")
    sub = parser.add_subparsers(dest="mode", required=True)
    first = sub.add_parser("budget", help="positions and groups within reach, from the grade's routed DEF")
    first.add_argument("grade_def")
    first.add_argument("--liberty", required=True)
    first.add_argument("--reach", type=float, default=250.0, help="distance from the registers' box, um")
    second = sub.add_parser("table", help="table of the used spare cells, from the routed metal revision")
    second.add_argument("patch")
    second.add_argument("layout_def")
    second.add_argument("spef")
    second.add_argument("--liberty", required=True)
    second.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.mode == "budget":
        budget(options)
        return 0
    return table(options)


if __name__ == "__main__":
    sys.exit(main())
