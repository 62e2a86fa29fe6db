#!/usr/bin/env python3
# Power breakdown of a sign-off run

import argparse
import fnmatch
import json
import re
import statistics
import sys
import time
from collections import defaultdict
from pathlib import Path

SRAM_SPEC_MW = 6.0
PROFILE_CYCLES = 2250
POINTS_PER_PROFILE = 2048
BANK_MIN_BITS = 8
CANDIDATE_HOLD = 0.9
TOLERANCE_MW = 0.01
TOP_UNIT = "top level"
PHYSICAL = "physical (fill, tap, decap, antenna)"
SHARED = "shared by several units"
UNATTRIBUTED = "unattributed"
SPARE = "spare cells"

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns",
           "period_core_clk_ns"]

# Busy port-cycles of a line in the power plan, by group of ports
PLAN_PORTS = [
    ("calibration, both ports", r"u_cal_(even|odd) port [01]", 4 * 2048),
    ("distance grid, both ports", r"u_dist_(even|odd) port [01]", 4 * 1536),
    ("signature port 1", r"u_sig port 1", 2048),
    ("signature port 0", r"u_sig port 0", 0),
    ("profile buffers, port 0 writes", r"u_prof\d port 0", 512),
    ("profile buffers, port 1 reads", r"u_prof\d port 1", 3584),
]
PLAN_PORT_CYCLES = 20480

# Register banks that the power plan names
PLAN_BANKS = [
    ("resampler segment FIFO", r"u_resampler\.u_fifo\.(\w+_memory\[\d+\]|g_entry\[\d+\]\.\w+_word)"),
    ("register file", r"u_regs\..*"),
    ("search best offset", r"u_corr_search\.(best_\w+|o_star)"),
    ("refiner pose", r"u_gn_refiner\.(theta|ty|tz)"),
    ("wear record header", r"u_gn_refiner\.(seq|flags_in|n_valid|o_star|off_grid_flag|singular_flag)"),
    ("normal equation accumulators", r"u_gn_refiner\.u_normal\.(sums|diagonal_sums)\[\d+\]"),
    ("search window, shifting", r"u_corr_search\.window\[\d+\]"),
    ("search window, next pass", r"u_corr_search\.next_window\[\d+\]"),
]

FLOP_CELLS = ["sky130_fd_sc_hd__*df*", "sky130_fd_sc_hd__sdf*"]
GATE_CELLS = ["sky130_fd_sc_hd__*dlclkp*"]
PHYSICAL_CELLS = ["*__fill_*", "*__fill", "*__tap*", "*__decap_*", "*__diode_*"]
ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
REGISTER_SUFFIX = re.compile(r"\$_\w+$")
REGISTER_TYPE = re.compile(r"\$_([A-Z]+)_")
LAST_INDEX = re.compile(r"\[\d+\]$")


class BreakdownError(Exception):
    pass


STARTED = time.monotonic()


def progress(message):
    print(f"[{time.monotonic() - STARTED:6.1f} s] {message}", flush=True)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error.strerror}")


def plain(name):
    return name.replace("\\", "")


def matches(cell, patterns):
    return any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)


def read_figures(path):
    with open_input(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (ValueError, KeyError) as error:
            raise BreakdownError(f"{path}: no figures ({error})")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path}: missing figures: {', '.join(missing)}")
    return figures


def read_instances(path):
    instances = {}
    with open_input(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(field) for field in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: unparsable line: {line.strip()[:120]}")
            instances[plain(fields[0])] = (fields[1], internal, switching, leakage, total)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return instances


# Toggles per second and duty of every pin and port
def read_activity(path):
    activity = {}
    code_lines = 0
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if text.startswith('set "::so::activity('):
                match = ACTIVITY_LINE.match(text)
                try:
                    if not match or code_lines:
                        raise ValueError
                    activity[plain(match.group(1))] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise BreakdownError(f"{path}:{number}: unparsable line: {text[:120]}")
            elif text.strip():
                # The sign-off appends the few lines of Tcl that apply the table, so other
                # lines are accepted only after the last entry.
                code_lines += 1
    if not activity:
        raise BreakdownError(f"{path}: no activity entries")
    return activity


# Pin direction, clock flag and capacitance of every cell
def read_liberty(paths):
    cells = {}
    group = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
    attribute = re.compile(r'\s*(direction|clock|capacitance)\s*:\s*"?([^";]+?)"?\s*;')
    for path in paths:
        stack = []
        cell = pin = None
        with open_input(path) as handle:
            for line in handle:
                opened = line.count("{")
                match = group.match(line) if opened else None
                if match:
                    kind, name = match.groups()
                    stack.append(kind)
                    opened -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = cells.setdefault(name, {})
                    elif kind in ("pin", "bus") and len(stack) == 3 and stack[1] == "cell":
                        pin = cell.setdefault(name, {"direction": None, "clock": False, "capacitance": 0.0})
                stack.extend(["?"] * opened)
                if len(stack) == 3 and stack[1] == "cell" and stack[2] in ("pin", "bus"):
                    match = attribute.match(line)
                    if match:
                        key, value = match.groups()
                        if key == "direction":
                            pin["direction"] = value
                        elif key == "clock":
                            pin["clock"] = value == "true"
                        else:
                            pin["capacitance"] = float(value)
                for _ in range(line.count("}")):
                    if not stack:
                        raise BreakdownError(f"{path}: unbalanced braces")
                    stack.pop()
        if stack:
            raise BreakdownError(f"{path}: unbalanced braces at the end")
    if not cells:
        raise BreakdownError("no cells in the Liberty files")
    return cells


# Components, port directions and net connections of a DEF
def read_def(path):
    components, ports, nets = {}, {}, {}
    expected = {}
    section = None
    net = port = None
    connecting = False
    connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if section is None:
                words = text.split()
                if len(words) == 3 and words[0] in ("COMPONENTS", "PINS", "NETS") and words[2] == ";":
                    section = words[0]
                    expected[section] = int(words[1])
                elif words[:1] == ["SPECIALNETS"]:
                    section = "skip"
                continue
            if text.startswith("END "):
                section = None
                continue
            if section == "skip":
                continue
            if section == "COMPONENTS":
                if text.startswith("- "):
                    words = text.split()
                    if len(words) < 3:
                        raise BreakdownError(f"{path}:{number}: unparsable component: {text[:120]}")
                    components[plain(words[1])] = words[2]
                elif not text.startswith("+"):
                    raise BreakdownError(f"{path}:{number}: unparsable component: {text[:120]}")
            elif section == "PINS":
                if text.startswith("- "):
                    port = plain(text.split()[1])
                    ports[port] = None
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if direction:
                    ports[port] = direction.group(1)
            elif section == "NETS":
                if text.startswith("- "):
                    words = text.split(None, 2)
                    if len(words) < 2:
                        raise BreakdownError(f"{path}:{number}: unparsable net: {text[:120]}")
                    net = plain(words[1])
                    nets[net] = []
                    text = words[2] if len(words) > 2 else ""
                    connecting = True
                elif not connecting or not text.startswith("("):
                    connecting = False
                    continue
                end = min((text.find(mark) for mark in ("+", ";") if mark in text), default=len(text))
                pairs = connection.findall(text[:end])
                if text[:end].count("(") != len(pairs):
                    raise BreakdownError(f"{path}:{number}: unparsable connection: {text[:120]}")
                nets[net].extend((plain(instance), pin) for instance, pin in pairs)
                if end < len(text):
                    connecting = False
    for name, table in (("COMPONENTS", components), ("PINS", ports), ("NETS", nets)):
        if name not in expected:
            raise BreakdownError(f"{path}: no {name} section")
        if expected[name] != len(table):
            raise BreakdownError(f"{path}: {name} declares {expected[name]} entries, {len(table)} were read")
    return components, ports, nets


def table(headers, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(str(header)), *(len(row[column]) for row in rows)) if rows else len(str(header))
              for column, header in enumerate(headers)]
    align = align or "<" + ">" * (len(headers) - 1)
    lines = ["  ".join(f"{header:{side}{width}}" for header, side, width in zip(headers, align, widths))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(f"{cell:{side}{width}}" for cell, side, width in zip(row, align, widths)))
    return lines


def bank_of(register):
    return LAST_INDEX.sub("", REGISTER_SUFFIX.sub("", register))


# Synthesis keeps the register's type in its name, and a type ending in E has an enable
def has_enable(register):
    match = REGISTER_TYPE.search(register)
    if not match:
        raise BreakdownError(f"register {register} has no type in its name")
    return match.group(1).endswith("E")


def main():
    parser = argparse.ArgumentParser(description="Break down a sign-off's workload power by unit, SRAM port "
                                                 "and register bank.")
    parser.add_argument("signoff_dir", help="sign-off output folder (report.json, power/, activity/)")
    parser.add_argument("layout_def", help="routed DEF of the same layout, for connectivity")
    parser.add_argument("output", help="report to write")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file for pin directions and capacitances (standard cells and SRAM)")
    options = parser.parse_args()
    signoff = Path(options.signoff_dir)

    # Read the sign-off's figures, instance power and activity
    progress(f"Reading {signoff / 'report.json'}")
    figures = read_figures(signoff / "report.json")
    progress(f"Reading {signoff / 'power/instances.tsv'}")
    instances = read_instances(signoff / "power/instances.tsv")
    progress(f"Instances: {len(instances)}")
    progress(f"Reading {signoff / 'activity/activity.tcl'}")
    activity = read_activity(signoff / "activity/activity.tcl")
    progress(f"Activity entries: {len(activity)}")

    def pin_activity(pin):
        if pin not in activity:
            raise BreakdownError(f"no activity for {pin}")
        return activity[pin]

    # Read the libraries and the layout
    progress(f"Reading Liberty: {', '.join(options.liberty)}")
    library = read_liberty(options.liberty)
    progress(f"Reading {options.layout_def}")
    components, ports, nets = read_def(options.layout_def)
    progress(f"Components: {len(components)}, nets: {len(nets)}, ports: {len(ports)}")

    # Match the layout with the power table
    missing = [name for name in instances if name not in components]
    extra = [name for name in components if name not in instances]
    if missing or extra:
        raise BreakdownError(f"{len(missing)} power instances are not in the DEF (first: {missing[:3]}), "
                             f"{len(extra)} DEF components have no power (first: {extra[:3]})")
    mismatched = [name for name, row in instances.items() if components[name] != row[0]]
    if mismatched:
        raise BreakdownError(f"{len(mismatched)} instances have another cell in the DEF (first: {mismatched[0]})")

    def pin_info(cell, pin):
        pins = library.get(cell)
        if pins is None:
            raise BreakdownError(f"cell {cell} is in no Liberty file")
        info = pins.get(pin) or pins.get(LAST_INDEX.sub("", pin))
        if info is None or info["direction"] is None:
            raise BreakdownError(f"pin {pin} of {cell} has no direction in the Liberty files")
        return info

    # Classify every instance
    kind = {}
    for name, cell in components.items():
        if matches(cell, PHYSICAL_CELLS):
            kind[name] = "physical"
        elif not cell.startswith("sky130_fd_sc_"):
            kind[name] = "macro"
        elif matches(cell, FLOP_CELLS):
            kind[name] = "flop"
        elif matches(cell, GATE_CELLS):
            kind[name] = "gate"
        elif "." in name:
            kind[name] = "named"
        else:
            kind[name] = "generated"

    def unit_of(name):
        return name.split(".")[0] if "." in name else TOP_UNIT

    # Spare-cell groups drive nothing and form a row of their own
    spares = {name for name in components if name.startswith("spare_")}

    # Drivers and loads of every net
    progress("Building connectivity")
    driver, loads, pins_of = {}, defaultdict(list), defaultdict(list)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance == "PIN":
                if ports.get(pin) == "INPUT":
                    driven = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                    continue
            else:
                if instance not in components:
                    raise BreakdownError(f"net {net} connects unknown instance {instance}")
                info = pin_info(components[instance], pin)
                pins_of[instance].append((pin, net, info))
                if info["direction"] != "output":
                    loads[net].append((instance, pin))
                    continue
                driven = (instance, pin)
            if net in driver:
                raise BreakdownError(f"net {net} has two drivers: {driver[net]} and {driven}")
            driver[net] = driven

    def inputs_of(instance, clock=None):
        return [net for pin, net, info in pins_of[instance]
                if info["direction"] != "output" and (clock is None or info["clock"] == clock)]

    def outputs_of(instance):
        return [net for pin, net, info in pins_of[instance] if info["direction"] == "output"]

    # Trace every clock pin back to its port through buffers and gates
    progress("Tracing the clock tree")
    clock_label = {}
    tree_cells = {}
    for instance, pins in pins_of.items():
        for pin, net, info in pins:
            if not info["clock"] or info["direction"] == "output":
                continue
            path = []
            while net not in clock_label:
                source = driver.get(net)
                if source is None:
                    raise BreakdownError(f"clock net {net} has no driver")
                path.append(net)
                if source[0] == "PIN":
                    clock_label[net] = source[1]
                    path.pop()
                    break
                source_kind = kind[source[0]]
                if source_kind == "gate":
                    net = inputs_of(source[0], clock=True)[0]
                elif source_kind in ("generated", "named"):
                    upstream = inputs_of(source[0])
                    if len(upstream) != 1:
                        raise BreakdownError(f"clock path of {instance}.{pin} passes {source[0]} "
                                             f"({components[source[0]]}) with {len(upstream)} inputs")
                    net = upstream[0]
                else:
                    raise BreakdownError(f"clock of {instance}.{pin} comes from {source[0]} "
                                         f"({components[source[0]]})")
            label = clock_label[net]
            for below in reversed(path):
                source = driver[below][0]
                if kind[source] == "gate":
                    label = f"{label} via {unit_of(source)}"
                elif kind[source] == "generated":
                    tree_cells[source] = label
                clock_label[below] = label
    progress(f"Clock tree cells: {len(tree_cells)}")

    # Share each tree cell's power among the clock pins below it, by capacitance
    tree_cap = {}

    def downstream_cap(net):
        if net not in tree_cap:
            total = 0.0
            for instance, pin in loads[net]:
                if instance == "PIN":
                    continue
                passes = instance in tree_cells or (kind[instance] == "gate"
                                                    and pin_info(components[instance], pin)["clock"])
                if passes:
                    total += sum(downstream_cap(out) for out in outputs_of(instance))
                else:
                    total += pin_info(components[instance], pin)["capacitance"]
            tree_cap[net] = total
        return tree_cap[net]

    tree_rate = {}

    def rate(net):
        if net not in tree_rate:
            source = driver[net]
            upstream = 0.0
            own = 0.0
            if source[0] != "PIN":
                upstream = rate(inputs_of(source[0], clock=True if kind[source[0]] == "gate" else None)[0])
                if source[0] in tree_cells:
                    own = instances[source[0]][4]
            capacitance = downstream_cap(net)
            tree_rate[net] = upstream + (own / capacitance if capacitance > 0 else 0.0)
        return tree_rate[net]

    def tree_share(instance, clock_pin):
        for pin, net, info in pins_of[instance]:
            if pin == clock_pin:
                return info["capacitance"] * rate(net)
        raise BreakdownError(f"{instance} has no net on {clock_pin}")

    # Attribute generated cells by the registers that they feed, or else by their drivers
    progress("Attributing generated cells")
    owners = defaultdict(set)
    for instance, instance_kind in kind.items():
        if instance_kind != "flop":
            continue
        unit = unit_of(instance)
        stack = inputs_of(instance, clock=False)
        while stack:
            source = driver.get(stack.pop())
            if source is None or source[0] == "PIN":
                continue
            cell = source[0]
            if kind[cell] != "generated" or cell in tree_cells or unit in owners[cell]:
                continue
            owners[cell].add(unit)
            stack.extend(inputs_of(cell))

    driven_by = defaultdict(set)
    for instance, instance_kind in kind.items():
        if instance_kind not in ("flop", "macro", "gate", "named"):
            continue
        unit = unit_of(instance)
        stack = outputs_of(instance)
        while stack:
            for cell, pin in loads[stack.pop()]:
                if cell == "PIN" or kind[cell] != "generated" or cell in tree_cells or unit in driven_by[cell]:
                    continue
                driven_by[cell].add(unit)
                stack.extend(outputs_of(cell))

    rule_counts = defaultdict(lambda: [0, 0.0])
    row_of = {}
    left_over = []
    for instance, instance_kind in kind.items():
        if instance in spares:
            row, rule = SPARE, "spare cell"
        elif instance_kind == "physical":
            row, rule = PHYSICAL, "physical cell"
        elif instance_kind != "generated":
            row, rule = unit_of(instance), "named"
        elif instance in tree_cells:
            row, rule = f"clock tree, {tree_cells[instance]}", "clock tree"
        elif len(owners[instance]) == 1:
            row, rule = next(iter(owners[instance])), "registers fed"
        elif len(driven_by[instance]) == 1:
            row, rule = next(iter(driven_by[instance])), "driving register"
        elif owners[instance] or driven_by[instance]:
            row, rule = SHARED, "several units"
        else:
            row, rule = UNATTRIBUTED, "no register fed or driving"
            left_over.append(f"{instance} ({components[instance]})")
        row_of[instance] = row
        rule_counts[rule][0] += 1
        rule_counts[rule][1] += instances[instance][4] * 1e3

    # Sum the rows and check them against the sign-off
    progress("Summing units")
    macros = sorted(name for name, instance_kind in kind.items() if instance_kind == "macro")
    rows = defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0, 0.0])
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        entry = rows[row_of[instance]]
        entry[0] += 1
        entry[1] += kind[instance] == "flop"
        entry[2] += internal * 1e3
        entry[3] += switching * 1e3
        entry[4] += leakage * 1e3
        entry[5] += total * 1e3
    allowance = SRAM_SPEC_MW * len(macros)
    instance_mw = sum(entry[5] for entry in rows.values())
    checks = [
        ("internal", sum(entry[2] for entry in rows.values()), figures["internal_power_mw"]),
        ("switching", sum(entry[3] for entry in rows.values()), figures["switching_power_mw"]),
        ("leakage", sum(entry[4] for entry in rows.values()), figures["leakage_power_mw"]),
        ("rows and SRAM allowance", instance_mw + allowance, figures["power_mw"]),
        ("groups", sum(figures[f"{name}_power_mw"] for name in ("clock", "sequential", "combinational", "macro")),
         figures["power_mw"]),
    ]
    classes = defaultdict(float)
    for instance, (cell, internal, switching, leakage, total) in instances.items():
        if kind[instance] == "macro":
            classes["macro"] += total * 1e3
        elif kind[instance] == "flop":
            classes["sequential"] += total * 1e3
        elif kind[instance] == "gate" or instance in tree_cells:
            classes["clock"] += total * 1e3
        else:
            classes["combinational"] += total * 1e3
    classes["macro"] += allowance
    failed = [f"{name}: {have:.3f} mW against {want:.3f} mW" for name, have, want in checks
              if abs(have - want) > TOLERANCE_MW]
    if failed:
        raise BreakdownError("totals do not add up to the sign-off's: " + "; ".join(failed))

    # SRAM ports
    progress("SRAM ports")
    cycles = figures["workload_ns"] / figures["period_core_clk_ns"]
    points = pin_activity("stripe_valid")[1] * cycles
    profiles = points / POINTS_PER_PROFILE
    if profiles < 1:
        raise BreakdownError(f"the workload holds {points:.0f} stripe points, less than one profile")
    port_rows = []
    for macro in macros:
        cell = components[macro]
        clocks = sorted(pin for pin, info in library[cell].items() if info["clock"])
        clock_toggles = {pin: pin_activity(f"{macro}.{pin}")[0] for pin in clocks}
        internal_mw = instances[macro][1] * 1e3
        for pin in clocks:
            index = re.fullmatch(r"clk(\d+)", pin)
            if not index:
                raise BreakdownError(f"clock pin {pin} of {cell} has no port number")
            port = index.group(1)
            deselected = pin_activity(f"{macro}.csb{port}")[1]
            selected = 1.0 - deselected
            pin_mw = internal_mw * clock_toggles[pin] / sum(clock_toggles.values())
            share_mw = tree_share(macro, pin) * 1e3
            port_rows.append({
                "port": f"{unit_of(macro)} port {port}", "selected": selected,
                "per_line": selected * PROFILE_CYCLES, "cycles": selected * cycles,
                "per_profile": selected * cycles / profiles, "pin_mw": pin_mw, "tree_mw": share_mw,
                "saving_mw": (pin_mw + share_mw) * deselected, "pin_saving_mw": pin_mw * deselected})

    # Flip-flops: hold share and clock power
    progress("Flip-flops")
    flops = []
    for instance, instance_kind in kind.items():
        if instance_kind != "flop" or instance in spares:
            continue
        cell = components[instance]
        clock_pins = [pin for pin, net, info in pins_of[instance] if info["clock"]]
        outputs = [pin for pin, net, info in pins_of[instance] if info["direction"] == "output"]
        if len(clock_pins) != 1 or not outputs:
            raise BreakdownError(f"flip-flop {instance} ({cell}) has clock pins {clock_pins} and outputs {outputs}")
        frequency = pin_activity(f"{instance}.{clock_pins[0]}")[0] / 2
        net = next(net for pin, net, info in pins_of[instance] if pin == clock_pins[0])
        output = "Q" if "Q" in outputs else outputs[0]
        if frequency > 0:
            hold = 1.0 - pin_activity(f"{instance}.{output}")[0] / frequency
        elif " via " in clock_label[net]:
            # A gate that never opens on the workload holds its registers in every cycle
            hold = 1.0
        else:
            raise BreakdownError(f"flip-flop {instance} has no clock on the workload and no gate before it")
        flops.append({"name": instance, "cell": cell, "unit": unit_of(instance), "bank": bank_of(instance),
                      "frequency": frequency, "hold": hold, "internal_mw": instances[instance][1] * 1e3,
                      "total_mw": instances[instance][4] * 1e3, "tree_mw": tree_share(instance, clock_pins[0]) * 1e3,
                      "gated": " via " in clock_label[net], "enable": has_enable(instance)})

    # Clock-pin energy of each flip-flop cell, from its flip-flops that hold
    energy = {}
    for cell in sorted({flop["cell"] for flop in flops}):
        members = [flop for flop in flops if flop["cell"] == cell and flop["frequency"] > 0]
        if not members:
            raise BreakdownError(f"no flip-flop of {cell} is clocked on the workload")
        holding = [flop for flop in members if flop["hold"] >= 0.99] or members
        energy[cell] = (statistics.median(flop["internal_mw"] / flop["frequency"] for flop in holding),
                        len(holding), len(members))
    for flop in flops:
        flop["pin_mw"] = energy[flop["cell"]][0] * flop["frequency"]
        flop["clock_mw"] = flop["pin_mw"] + flop["tree_mw"]

    def summarize(group):
        count = len(group)
        return {"bits": count, "hold": sum(flop["hold"] for flop in group) / count,
                "total_mw": sum(flop["total_mw"] for flop in group),
                "pin_mw": sum(flop["pin_mw"] for flop in group),
                "clock_mw": sum(flop["clock_mw"] for flop in group),
                "pin_saving_mw": sum(flop["pin_mw"] * flop["hold"] for flop in group),
                "saving_mw": sum(flop["clock_mw"] * flop["hold"] for flop in group),
                "gated": sum(flop["gated"] for flop in group),
                "enable": sum(flop["enable"] for flop in group)}

    by_unit, by_bank = defaultdict(list), defaultdict(list)
    for flop in flops:
        by_unit[flop["unit"]].append(flop)
        by_bank[flop["bank"]].append(flop)

    # Write the report
    progress(f"Writing {options.output}")
    out = []
    out.append(f"Power breakdown of {signoff.resolve()}")
    out.append(f"Connectivity: {Path(options.layout_def).resolve()}")
    out.append("Written by scripts/power_breakdown.py")
    out.append(f"Workload: {cycles:.0f} core_clk cycles, {points:.0f} stripe points ({profiles:.2f} profiles)")
    out.append("")
    out.append("Sign-off groups (report.json)")
    group_rows = [[name, f"{figures[f'{name}_power_mw']:.3f}"]
                  for name in ("clock", "sequential", "combinational", "macro", "internal", "switching", "leakage")]
    group_rows.append(["total (power_mw)", f"{figures['power_mw']:.3f}"])
    out += table(["group", "mW"], group_rows)
    out.append(f"Instance power sums to {instance_mw:.3f} mW, and {len(macros)} SRAMs at {SRAM_SPEC_MW:.0f} mW "
               f"(the specification's count) add {allowance:.3f} mW.")
    out.append("")
    out.append("The same groups from this script's classes (clock: tree cells and clock gates; sequential: "
               "flip-flops; macro: SRAMs and their allowance; combinational: the rest)")
    out += table(["group", "sign-off mW", "classes mW"],
                 [[name, f"{figures[f'{name}_power_mw']:.3f}", f"{classes[name]:.3f}"]
                  for name in ("clock", "sequential", "combinational", "macro")])
    out.append("")

    out.append("Units")
    out.append("Named instances go to their first hierarchy level, and top-level registers to 'top level'.")
    out.append("A generated cell on the path from a clock port to a clock pin is clock tree, labelled by its "
               "port and any clock gate between.")
    out.append("Any other generated cell goes to the unit whose registers its output reaches through generated "
               "logic; if that is not exactly one unit, to the unit of the registers, SRAMs or named cells that "
               "drive it; if that is not exactly one unit either, to 'shared by several units'.")
    out.append("Fill, tap, decap and antenna cells are physical.")
    unit_rows = []
    for row, entry in sorted(rows.items(), key=lambda item: -item[1][5]):
        unit_rows.append([row, entry[0], entry[1], f"{entry[2]:.3f}", f"{entry[3]:.3f}", f"{entry[4]:.4f}",
                          f"{entry[5]:.3f}", f"{100 * entry[5] / figures['power_mw']:.2f}"])
    unit_rows.append([f"SRAM allowance, {len(macros)} x {SRAM_SPEC_MW:.0f} mW", "", "", "", "", "",
                      f"{allowance:.3f}", f"{100 * allowance / figures['power_mw']:.2f}"])
    unit_rows.append(["total", len(instances), len(flops), "", "", "", f"{instance_mw + allowance:.3f}", "100.00"])
    out += table(["unit", "cells", "flops", "internal", "switching", "leakage", "total mW", "%"], unit_rows)
    out.append("")
    out += table(["attribution", "cells", "mW"],
                 [[rule, count, f"{mw:.3f}"] for rule, (count, mw) in sorted(rule_counts.items())])
    unattributed = rule_counts["no register fed or driving"]
    shared = rule_counts["several units"]
    out.append(f"Unattributed cells: {unattributed[0]}, {unattributed[1]:.3f} mW"
               + (f" ({', '.join(left_over[:5])}{', ...' if len(left_over) > 5 else ''})" if left_over else ""))
    out.append(f"Cells shared by several units: {shared[0]}, {shared[1]:.3f} mW")
    out.append("")

    out.append("SRAM ports")
    out.append("A port is selected in a cycle when its csb is low. The macro's internal power is its clock pins' "
               "energy and is split between its ports by clock toggles. The tree share is the clock tree's power "
               "shared out by pin capacitance. The estimate of gating is (pin + tree) x deselected share.")
    sram_rows = [[port["port"], f"{port['selected']:.4f}", f"{port['per_line']:.0f}", f"{port['cycles']:.0f}",
                  f"{port['per_profile']:.0f}", f"{port['pin_mw']:.3f}", f"{port['tree_mw']:.3f}",
                  f"{port['saving_mw']:.3f}"] for port in port_rows]
    total_selected = sum(port["selected"] for port in port_rows)
    sram_rows.append(["total", "", f"{total_selected * PROFILE_CYCLES:.0f}",
                      f"{sum(port['cycles'] for port in port_rows):.0f}",
                      f"{sum(port['per_profile'] for port in port_rows):.0f}",
                      f"{sum(port['pin_mw'] for port in port_rows):.3f}",
                      f"{sum(port['tree_mw'] for port in port_rows):.3f}",
                      f"{sum(port['saving_mw'] for port in port_rows):.3f}"])
    out += table(["port", "selected", "per 2,250", "workload", "per profile", "pin mW", "tree mW", "saving mW"],
                 sram_rows)
    out.append(f"Busy port-cycles per 2,250 cycles of the workload: {total_selected * PROFILE_CYCLES:.0f} of "
               f"{len(port_rows) * PROFILE_CYCLES}; per profile: "
               f"{sum(port['per_profile'] for port in port_rows):.0f}; the plan: {PLAN_PORT_CYCLES} of "
               f"{len(port_rows) * PROFILE_CYCLES} per line.")
    plan_rows = []
    plan_totals = [0.0, 0.0]
    for label, pattern, planned in PLAN_PORTS:
        members = [port for port in port_rows if re.fullmatch(pattern, port["port"])]
        if not members:
            raise BreakdownError(f"no SRAM port matches {pattern}")
        streaming = sum((port["pin_mw"] + port["tree_mw"]) * (1 - port["per_profile"] / PROFILE_CYCLES)
                        for port in members)
        plan_rows.append([label, len(members), f"{sum(port['per_line'] for port in members):.0f}",
                          f"{sum(port['per_profile'] for port in members):.0f}", planned,
                          f"{sum(port['saving_mw'] for port in members):.3f}", f"{streaming:.3f}"])
        plan_totals[0] += sum(port["saving_mw"] for port in members)
        plan_totals[1] += streaming
    plan_rows.append(["total", len(port_rows), f"{total_selected * PROFILE_CYCLES:.0f}",
                      f"{sum(port['per_profile'] for port in port_rows):.0f}", PLAN_PORT_CYCLES,
                      f"{plan_totals[0]:.3f}", f"{plan_totals[1]:.3f}"])
    out += table(["ports", "count", "per 2,250", "per profile", "plan per line", "saving workload mW",
                  "saving streaming mW"], plan_rows)
    out.append("Saving on the workload: (pin + tree) x deselected share of the workload. Saving in streaming: "
               "(pin + tree) x (1 - busy cycles per profile / 2,250), for lines that follow each other.")
    out.append(f"SRAM allowance of the specification, not in the Liberty: {SRAM_SPEC_MW:.0f} mW per macro, "
               f"{allowance:.0f} mW for {len(macros)}.")
    out.append("")

    out.append("Flip-flops")
    out.append("Hold share = 1 - Q toggles / clock frequency, with the frequency from the clock pin's toggles. "
               "Clock pin power = the cell's internal energy per cycle (median over its flip-flops that hold in "
               "99% of cycles or more) x frequency; tree = share of the clock tree by pin capacitance.")
    out += table(["cell", "fJ per cycle", "from", "flops"],
                 [[cell, f"{value * 1e12:.1f}", holding, count] for cell, (value, holding, count) in energy.items()])
    out.append("")
    whole = summarize(flops)
    out.append(f"All {whole['bits']} flip-flops: mean hold share {whole['hold']:.4f}, {whole['total_mw']:.3f} mW, "
               f"clock pins {whole['pin_mw']:.3f} mW, with tree {whole['clock_mw']:.3f} mW, held clock "
               f"power {whole['saving_mw']:.3f} mW, {whole['enable']} with an enable, {whole['gated']} behind a "
               f"clock gate")
    unit_flop_rows = []
    for unit, group in sorted(by_unit.items(), key=lambda item: -summarize(item[1])["total_mw"]):
        summary = summarize(group)
        unit_flop_rows.append([unit, summary["bits"], f"{summary['hold']:.4f}", f"{summary['total_mw']:.3f}",
                               f"{summary['clock_mw']:.3f}", f"{summary['saving_mw']:.3f}", summary["enable"],
                               summary["gated"]])
    out += table(["unit", "flops", "hold", "flops mW", "clock mW", "held mW", "enable", "gated"], unit_flop_rows)
    out.append("")

    out.append(f"Register banks of {BANK_MIN_BITS} bits or more, by their flip-flops' power "
               f"(* hold share >= {CANDIDATE_HOLD})")
    out.append("Held mW = clock mW x hold share. Enable counts the bits whose register type has an enable, "
               "and gated the bits behind a clock gate, whose hold share is taken against the gated clock.")
    bank_rows = []
    for bank, group in sorted(by_bank.items(), key=lambda item: -summarize(item[1])["total_mw"]):
        if len(group) < BANK_MIN_BITS:
            continue
        summary = summarize(group)
        bank_rows.append(["*" if summary["hold"] >= CANDIDATE_HOLD else "", bank, summary["bits"],
                          f"{summary['hold']:.4f}", f"{summary['total_mw']:.3f}", f"{summary['clock_mw']:.3f}",
                          f"{summary['saving_mw']:.3f}", summary["enable"], summary["gated"]])
    out += table(["", "bank", "bits", "hold", "flops mW", "clock mW", "held mW", "enable", "gated"], bank_rows,
                 align="<<>>>>>>>")
    candidates = [row[1] for row in bank_rows if row[0]]
    enabled = [bank for bank in candidates if all(flop["enable"] for flop in by_bank[bank])]
    ungated = [bank for bank in enabled if not any(flop["gated"] for flop in by_bank[bank])]
    unlisted = [bank for bank in ungated if not any(re.fullmatch(pattern, bank) for _, pattern in PLAN_BANKS)]
    out.append(f"Banks: {len(bank_rows)}. Held clock power of the candidates, at the pins and with the tree:")
    for label, banks in (("candidates", candidates), ("with an enable on every bit", enabled),
                         ("and behind no clock gate", ungated), ("and in no group of the plan", unlisted)):
        summary = summarize([flop for bank in banks for flop in by_bank[bank]])
        out.append(f"  {label}: {len(banks)} banks, {summary['bits']} bits, {summary['pin_saving_mw']:.3f} mW, "
                   f"{summary['saving_mw']:.3f} mW")
    out.append("")

    out.append("Banks named in the power plan")
    plan_bank_rows = []
    for label, pattern in PLAN_BANKS:
        group = [flop for flop in flops if re.fullmatch(pattern, flop["bank"])]
        if not group:
            raise BreakdownError(f"no register bank matches {pattern}")
        summary = summarize(group)
        banks = len({flop["bank"] for flop in group})
        plan_bank_rows.append([label, banks, summary["bits"], f"{summary['hold']:.4f}", f"{summary['total_mw']:.3f}",
                               f"{summary['pin_mw']:.3f}", f"{summary['clock_mw']:.3f}",
                               f"{summary['pin_saving_mw']:.3f}", f"{summary['saving_mw']:.3f}",
                               summary["enable"], summary["gated"]])
    out += table(["group", "banks", "bits", "hold", "flops mW", "pin mW", "pin+tree mW", "held pin mW",
                  "held pin+tree mW", "enable", "gated"], plan_bank_rows)

    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text("\n".join(out) + "\n")
    progress(f"Total {instance_mw + allowance:.3f} mW against power_mw {figures['power_mw']:.3f} mW")
    progress("Done")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        sys.exit(1)
