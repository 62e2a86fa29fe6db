#!/usr/bin/env python3
# Cells of each unit in the synthesized netlist

import re
import sys
from collections import defaultdict

UNITS = [
    ("Stripe receiver", ["u_stripe_rx"]),
    ("Calibration mapper", ["u_cal_mapper"]),
    ("Resampler", ["u_resampler"]),
    ("Buffer control", ["u_buffer_ctrl"]),
    ("Correlation search", ["u_corr_search"]),
    ("Gauss-Newton refiner", ["u_gn_refiner"]),
    ("Wear output", ["u_wear_tx"]),
    ("Register ring", ["u_ring_node", "u_ring_cdc", "u_regs"]),
    ("SRAM wrappers", ["u_cal_even", "u_cal_odd", "u_dist_even", "u_dist_odd", "u_prof0", "u_prof1",
                       "u_prof2", "u_sig"]),
    ("Clock gates and reset synchronizers", ["u_cg_lanes", "u_cg_refiner", "u_core_reset_sync",
                                             "u_ring_reset_sync", "u_port_reset_sync"]),
]
TOP_UNIT = "Profile-buffer read selection at the top"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT", "dout0", "dout1"}
SEQUENTIAL = re.compile(r"__(dfxtp|dfrtp|dfstp|dfbbp|dfrbp|dfxbp|dfsbp|edfxtp|sdf|sedf|dlx|dlr|dlclkp|sdlclkp)|sky130_sram")
INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.S)
NET = re.compile(r"\\\S+|[\w$\[\]]+")


def unit_of(name):
    if "." not in name:
        return TOP_UNIT
    prefix = name.lstrip("\\").split(".")[0]
    for unit, prefixes in UNITS:
        if prefix in prefixes:
            return unit
    return None


def main(path):
    print(f"Reading {path}")
    with open(path) as handle:
        text = handle.read()

    cells = []
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, pins = match.groups()
        inputs, outputs = [], []
        for pin, nets in PIN.findall(pins):
            names = [net.strip() for net in NET.findall(nets) if not net.startswith("1'")]
            (outputs if pin in OUTPUT_PINS else inputs).extend(names)
        index = len(cells)
        cells.append((master, name, inputs, outputs))
        for net in outputs:
            driver[net] = index
    print(f"Cells: {len(cells)}")

    # Walk the fan-in of each unit's registers back to other registers
    owners = defaultdict(set)
    unnamed = 0
    for index, (master, name, inputs, outputs) in enumerate(cells):
        if not SEQUENTIAL.search(master):
            continue
        unit = unit_of(name)
        if unit is None:
            unnamed += 1
            continue
        owners[index].add(unit)
        stack = list(inputs)
        seen = set()
        while stack:
            net = stack.pop()
            source = driver.get(net)
            if source is None or (source, unit) in seen:
                continue
            seen.add((source, unit))
            if SEQUENTIAL.search(cells[source][0]):
                continue
            owners[source].add(unit)
            stack.extend(cells[source][2])
    if unnamed:
        sys.exit(f"unit_cells: {unnamed} registers belong to no unit")

    counts = defaultdict(int)
    for index, (master, name, inputs, outputs) in enumerate(cells):
        if master.startswith("sky130_sram"):
            continue
        units = owners.get(index, set())
        if len(units) == 1:
            counts[next(iter(units))] += 1
        elif units:
            counts["Shared by several units"] += 1
        else:
            counts["Port logic"] += 1

    for unit in [unit for unit, _ in UNITS] + [TOP_UNIT]:
        print(f"{unit}: {counts[unit]}")
    for extra in ("Shared by several units", "Port logic"):
        print(f"{extra}: {counts[extra]}")
    print(f"Total: {sum(counts.values())}")


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "build/synth/sylph_rpe.v")
