#!/usr/bin/env python3
# Testbench runner

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = os.environ.get("BENCH_DESIGN", "design.json")
OUT = os.path.join(ROOT, os.environ.get("BENCH_OUT", os.path.join("build", "bench")))
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODEL = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_sram_macros", "verilog",
                          "sky130_sram_2kbyte_1rw1r_32x512_8.v")
CELL_DIR = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
VERDICT = re.compile(r"^BENCH (PASS|FAIL)\s*$")


def design():
    with open(os.path.join(ROOT, DESIGN)) as handle:
        return json.load(handle)


def extract(path, start, end):
    lines = []
    with open(path) as handle:
        for line in handle:
            if not lines and not line.startswith(start):
                continue
            lines.append(line)
            if line.startswith(end):
                return "".join(lines)
    sys.exit(f"bench: no '{start.strip()}' block in {path}")


# Copy the kit's models that the simulator needs at run time
def prepare():
    os.makedirs(os.path.join(OUT, "kit"), exist_ok=True)

    # Silence the SRAM model, which otherwise prints every access
    with open(SRAM_MODEL) as handle:
        text = handle.read()
    quiet, count = re.subn(r"parameter\s+VERBOSE\s*=\s*1", "parameter VERBOSE = 0", text)
    if count != 1:
        sys.exit(f"bench: VERBOSE parameter not found in {SRAM_MODEL}")
    sram = os.path.join(OUT, "kit", "sky130_sram_2kbyte_1rw1r_32x512_8.v")
    with open(sram, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + quiet)

    # Take the functional clock-gate model and the latch primitive it uses
    latch = extract(os.path.join(CELL_DIR, "primitives.v"), "primitive sky130_fd_sc_hd__udp_dlatch$P (",
                    "endprimitive")
    gate = extract(os.path.join(CELL_DIR, "sky130_fd_sc_hd.v"), "`ifndef SKY130_FD_SC_HD__SDLCLKP_4_FUNCTIONAL_V",
                   "`endif")
    cells = os.path.join(OUT, "kit", "sky130_fd_sc_hd_clock_gate.v")
    with open(cells, "w") as handle:
        handle.write("`timescale 1ns/1ps\n" + latch + "\n" + gate)

    # Hold the design file to the RTL folder, since every file there belongs to the design
    # A grade may take its own version of a file, from rtl/grade or patched into
    # its build folder, in place of the shared one of the same name.
    spec = design()
    listed = set()
    for name in spec["files"]:
        folder, base = os.path.split(name)
        if folder not in ("rtl", os.path.join("rtl", "grade"),
                          os.path.relpath(os.path.join(os.path.dirname(OUT), "rtl"), ROOT)):
            sys.exit(f"bench: {DESIGN} lists {name} outside the RTL folders")
        listed.add(os.path.join("rtl", base))
    if len(listed) != len(spec["files"]):
        sys.exit(f"bench: {DESIGN} lists a file name twice")
    found = {os.path.join("rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv")}
    if listed != found:
        missing = ", ".join(sorted(found - listed)) or "none"
        stale = ", ".join(sorted(listed - found)) or "none"
        sys.exit(f"bench: {DESIGN} does not list the RTL folder (unlisted: {missing}; gone: {stale})")

    files = [sram, cells]
    files += [os.path.join(ROOT, name) for name in spec["files"]]
    files += [os.path.join(ROOT, name) for name in spec["bench"]["files"]]
    for name in files:
        if not os.path.exists(name):
            sys.exit(f"bench: missing {name}")
    with open(os.path.join(OUT, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"bench: {len(files)} files of {DESIGN} listed in {os.path.relpath(OUT, ROOT)}/files.f")


# Run one simulation and read its verdict
def run_one(command, plusargs, period, timeout, log_name):
    arguments = command + plusargs.split()
    if period:
        arguments.append(f"+period_ns={period}")
    start = time.monotonic()
    try:
        result = subprocess.run(arguments, cwd=ROOT, capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace") if isinstance(expired.stdout, bytes) \
            else (expired.stdout or "")
        output += f"\nbench: killed after {timeout} s\n"
        code = -1
    seconds = time.monotonic() - start

    with open(os.path.join(OUT, log_name), "w") as handle:
        handle.write(output)
    verdicts = [line for line in result_lines(output) if VERDICT.match(line)]
    passed = code == 0 and verdicts == ["BENCH PASS"] and "BENCH FAIL" not in output
    figures = [line for line in result_lines(output) if line.startswith("FIGURE ")]
    errors = [line for line in result_lines(output) if line.startswith("ERROR ")]
    return passed, seconds, figures, errors


def result_lines(output):
    return [line.rstrip() for line in output.splitlines()]


def log_name(plusargs):
    return "run_" + re.sub(r"[^A-Za-z0-9]+", "_", plusargs).strip("_") + ".log"


# Run every plusargs entry of the design file with a built simulation
def run_all(command, only, timeout):
    spec = design()
    period = spec["clocks"][0]["period_ns"]
    runs = spec["bench"]["plusargs"]
    if only:
        runs = [plusargs for plusargs in runs if any(name in plusargs for name in only)]
    failed = 0
    total = 0.0
    for plusargs in runs:
        print(f"bench: {plusargs} ...", flush=True)
        passed, seconds, figures, errors = run_one(command, plusargs, period, timeout, log_name(plusargs))
        total += seconds
        verdict = "PASS" if passed else "FAIL"
        print(f"bench: {plusargs}: {verdict} in {seconds:.1f} s", flush=True)
        for line in figures + errors[:5]:
            print(f"    {line}")
        failed += not passed
    print(f"bench: {len(runs) - failed} of {len(runs)} runs passed, {total:.1f} s in all")
    return 1 if failed else 0


# Four-state run in which no control output may be unknown after reset
def four_state(command, timeout):
    print("bench: four-state check of the control outputs ...", flush=True)
    period = design()["clocks"][0]["period_ns"]
    passed, seconds, _, errors = run_one(command, "+test=xcheck", period, timeout, "four_state.log")
    for line in errors[:5]:
        print(f"    {line}")
    print(f"bench: four-state check {'PASS' if passed else 'FAIL'} in {seconds:.1f} s")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Prepare and run the Sylph-RPE testbench.",
                                     epilog="The simulation command follows --, for run and four-state.")
    parser.add_argument("step", choices=["prepare", "run", "four-state"])
    parser.add_argument("--only", nargs="*", default=[], help="runs whose plusargs contain one of these words")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    arguments = sys.argv[1:]
    command = []
    if "--" in arguments:
        split = arguments.index("--")
        arguments, command = arguments[:split], arguments[split + 1:]
    options = parser.parse_args(arguments)

    if options.step == "prepare":
        prepare()
        return 0
    if not command:
        sys.exit("bench: give the simulation command after --")
    if options.step == "run":
        return run_all(command, options.only, options.timeout)
    return four_state(command, options.timeout)


if __name__ == "__main__":
    sys.exit(main())
