#!/usr/bin/env python3
"""Resampler model self-test"""

import math
import os
import random
import sys

from profiles import burst, moves
from resampler import (CLOSE_TIMEOUT, FIFO_DEPTH, TARGETS, resample, segment_length, simulate,
                       to_signed)

# Twice the targets of a run of target columns may exceed its cycles to the profile's last point by
# this much before the close at CLOSE_TIMEOUT cuts a word (176 - 18 - 40)
TAIL_MARGIN = 118


def check(name, passed, detail=""):
    print("%-44s %s %s" % (name, "ok" if passed else "FAIL", detail))
    return passed


def line(count, step):
    return [(-6000 + i * step[0], 100 + i * step[1], True) for i in range(count)]


def target_columns(mapped, spacing, cycles):
    """Cycle and target count of every bright point whose segment holds a target."""
    pitch = 4 * max(spacing, 1)
    arc = 0
    previous = None
    counted = 0
    columns = []
    for (y, z, bright), cycle in zip(mapped, cycles):
        if not bright:
            continue
        if previous is not None:
            arc += segment_length(y - previous[0], z - previous[1])
        previous = (y, z)
        count = min(-(-arc // pitch), TARGETS)
        if count > counted:
            columns.append((cycle, count - counted))
        counted = count
    return columns


def fifo_slack(columns, depth=FIFO_DEPTH):
    """Least margin in cycles by which every run of target columns i to m, holding T targets,
    has its (depth + 1)th target column after m at least 2T + 1 cycles after i."""
    slack = None
    for m in range(len(columns) - depth - 1):
        later = columns[m + depth + 1][0]
        targets = 0
        for i in range(m, -1, -1):
            targets += columns[i][1]
            margin = later - columns[i][0] - 1 - 2 * targets
            slack = margin if slack is None else min(slack, margin)
    return slack


def tail_slack(columns, last_cycle):
    """Least margin in cycles by which every run of target columns from i to the profile's end,
    holding T targets, has 2T at most TAIL_MARGIN more than the cycles from i to the last point."""
    slack = None
    targets = 0
    for cycle, count in reversed(columns):
        targets += count
        margin = last_cycle - cycle + TAIL_MARGIN - 2 * targets
        slack = margin if slack is None else min(slack, margin)
    return slack


def complete(points, spacing, cycles):
    """Run a profile with the normal close and without one."""
    closed = simulate(points, spacing, cycles, cycles[-1] + CLOSE_TIMEOUT)
    whole = simulate(points, spacing, cycles, None)
    return closed, sorted(closed["writes"]) == sorted(whole["writes"])


def scene_check():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    sys.path.insert(0, root)
    sys.path.insert(0, os.path.join(root, "tests"))
    import numpy as np
    import gen_cases as scene
    from model import cal_mapper

    nodes = scene.calibration_nodes()
    rng = np.random.default_rng(3)
    passed = True
    least = {}
    densest = 0
    for trial in range(8):
        pose = scene.nominal_pose(*(rng.uniform(-limit, limit) for limit in (3.0, 8.0, 8.0)))
        points = []
        for column, row, intensity in scene.profile_points(pose, rng.uniform(0.5, 1.5), rng):
            y, z = cal_mapper.map_point(nodes, column, row)
            points.append((y, z, intensity >= 16))
        cycles = list(range(len(points)))
        columns = target_columns(points, 25, cycles)
        run, whole = complete(points, 25, cycles)
        for depth in (16, 24, FIFO_DEPTH):
            slack = fifo_slack(columns, depth)
            least[depth] = min(least.get(depth, slack), slack)
        counts = [0] * (len(points) + 16)
        for cycle, count in columns:
            counts[cycle] = count
        densest = max(densest, max(sum(counts[i:i + 16]) for i in range(len(points))))
        passed &= run["overrun"] == 0 and whole and tail_slack(columns, cycles[-1]) >= 0
    return check("test scene at SPACING 25: slack of 128 or more",
                 passed and least[FIFO_DEPTH] >= 128,
                 "(least %d cycles, %d with 24 segments, %d with 16, densest 16 columns %d targets)"
                 % (least[FIFO_DEPTH], least[24], least[16], densest))


def main():
    passed = True

    # Place targets on a straight line at the spacing, with angle 0 and no curvature
    result = resample(line(2048, (6, 0)), 25, list(range(2048)), 2047 + CLOSE_TIMEOUT)
    points = result["points"]
    spacing_ok = all(points[k][0] == -6000 + 25 * k and points[k][1] == 100 for k in range(256))
    passed &= check("straight line: 256 targets at spacing 25",
                    result["n_valid"] == 256 and spacing_ok and not result["overrun"])
    angles = [to_signed(angle, 16) for angle, _ in result["angle_curv"]]
    curvatures = [to_signed(curv, 8) for _, curv in result["angle_curv"]]
    passed &= check("straight line: angle 0, curvature 0",
                    max(abs(a) for a in angles) <= 8 and max(abs(c) for c in curvatures) == 0,
                    "(worst angle %d, curvature %d)" % (max(map(abs, angles)),
                                                        max(map(abs, curvatures))))

    # Measure the curvature of a circle arc of radius 20 mm: 2^12 / (2 pi 20) = 32.6
    radius = 1280
    arc = [(round(radius * math.cos(-2.8 + i * 4.0 / radius)),
            round(-1000 + radius * math.sin(-2.8 + i * 4.0 / radius)), True) for i in range(2048)]
    result = resample(arc, 48, list(range(2048)), 2047 + CLOSE_TIMEOUT)
    curvatures = [to_signed(curv, 8) for _, curv in result["angle_curv"][2:-2]]
    mean = sum(curvatures) / len(curvatures)
    passed &= check("circle arc: mean curvature 32.6",
                    abs(mean - 32.6) < 1.0 and result["n_valid"] > 160, "(%.2f over %d targets)"
                    % (mean, len(curvatures)))
    arc_length = result["n_valid"] - 1
    expected = 2047 * 4.0 / 48
    passed &= check("circle arc: targets cover the arc", abs(arc_length - expected) < 2,
                    "(%d spacings, %.1f expected)" % (arc_length, expected))

    # Give the last target its one-sided chord
    k = result["n_valid"] - 1
    last = result["points"][k]
    before = result["points"][k - 1]
    chord = math.atan2(last[1] - before[1], last[0] - before[0]) / (2 * math.pi) * 65536
    error = (result["angle_curv"][k][0] - chord + 32768) % 65536 - 32768
    passed &= check("circle arc: last target uses its one-sided chord", abs(error) < 40,
                    "(error %.1f)" % error)

    # Write a normal profile well inside the close
    run = simulate(line(2048, (3, 0)), 48, list(range(2048)), 2047 + CLOSE_TIMEOUT)
    tail = run["writes"][-1][0] - 2047
    passed &= check("normal profile: last write soon after the last point", tail < 60,
                    "(%d cycles)" % tail)

    # Cut a long final segment at the close, and keep it whole without the close
    points = line(400, (6, 1)) + [(-6000 + 1200 * 6, 100 + 1200, True)]
    cycles = list(range(400)) + [1200]
    whole = simulate(points, 25, cycles, None)
    closed = simulate(points, 25, cycles, 1200 + CLOSE_TIMEOUT)
    at_once = simulate(points, 25, cycles, 1201)
    passed &= check("long final segment: whole without a close", whole["n_valid"] == 256,
                    "(n_valid %d)" % whole["n_valid"])
    passed &= check("long final segment: cut at the close",
                    at_once["n_valid"] < closed["n_valid"] < whole["n_valid"],
                    "(%d at once, %d at the timeout)" % (at_once["n_valid"], closed["n_valid"]))
    late = [w for w in closed["writes"] if w[0] > 1200 + CLOSE_TIMEOUT]
    passed &= check("long final segment: no write after the close", not late)

    # Overrun the segment FIFO after a long gap
    points = line(300, (6, 0)) + line(900, (6, 0))[600:]
    cycles = list(range(300)) + list(range(600, 900))
    run = simulate(points, 25, cycles, 900 + CLOSE_TIMEOUT)
    passed &= check("gap then dense points: overrun", run["overrun"] == 1)

    # Keep two jumps of 40 spacings, 500 columns apart, on an ordinary profile
    steps = [(1000, 0) if column in (600, 1100) else (2, 0) for column in range(1, 2048)]
    points = moves(steps)
    cycles = list(range(len(points)))
    run, whole = complete(points, 25, cycles)
    targets = sum(count for _, count in target_columns(points, 25, cycles))
    passed &= check("two jumps of 40 spacings: no overrun", run["overrun"] == 0,
                    "(at most %d segments queued)" % run["fifo_peak"])
    passed &= check("two jumps of 40 spacings: every target written",
                    whole and run["n_valid"] == targets,
                    "(n_valid %d of %d)" % (run["n_valid"], targets))

    # Fill the FIFO exactly at the limit, and overrun it one column past
    for jump in (40, 64):
        points = burst(jump, 2 * jump + 1)
        cycles = list(range(len(points)))
        run, whole = complete(points, 25, cycles)
        slack = fifo_slack(target_columns(points, 25, cycles))
        passed &= check("burst of %d at the limit: FIFO full, no overrun" % jump,
                        slack == 0 and run["overrun"] == 0 and run["fifo_peak"] == FIFO_DEPTH
                        and whole and run["n_valid"] == jump + FIFO_DEPTH + 1,
                        "(slack %d, peak %d, n_valid %d)"
                        % (slack, run["fifo_peak"], run["n_valid"]))
        points = burst(jump, 2 * jump)
        cycles = list(range(len(points)))
        run = simulate(points, 25, cycles, cycles[-1] + CLOSE_TIMEOUT)
        slack = fifo_slack(target_columns(points, 25, cycles))
        passed &= check("burst of %d past the limit: overrun" % jump,
                        slack == -1 and run["overrun"] == 1 and run["n_valid"] == jump + FIFO_DEPTH,
                        "(slack %d, n_valid %d)" % (slack, run["n_valid"]))

    # Predict the overrun flag from the target columns alone
    rng = random.Random(5)
    agree = 0
    overruns = 0
    for trial in range(300):
        steps = []
        for _ in range(rng.randrange(100, 600)):
            kind = rng.random()
            if kind < 0.1:
                steps.append(None)
            elif kind < 0.12:
                steps.append((rng.randrange(200, 1800), rng.randrange(-600, 600)))
            else:
                steps.append((rng.randrange(0, 30), rng.randrange(-10, 10)))
        points = moves(steps)
        cycles = []
        cycle = 0
        for _ in points:
            cycles.append(cycle)
            cycle += 1 if rng.random() < 0.97 else rng.randrange(2, 40)
        spacing = rng.choice([3, 8, 25])
        run = simulate(points, spacing, cycles, None)
        slack = fifo_slack(target_columns(points, spacing, cycles))
        agree += (slack is not None and slack < 0) == (run["overrun"] == 1)
        overruns += run["overrun"]
    passed &= check("FIFO condition predicts every overrun", agree == 300,
                    "(%d of 300, %d overruns)" % (agree, overruns))

    # Write every target of a final jump up to the close's limit, and abandon the last word past it
    for jump, written in ((59, True), (60, False)):
        points = moves([(2, 0)] * 200 + [(jump * 25, 0)])
        cycles = list(range(len(points)))
        run, whole = complete(points, 25, cycles)
        slack = tail_slack(target_columns(points, 25, cycles), cycles[-1])
        passed &= check("final jump of %d: %s" % (jump, "all written" if written else "cut"),
                        whole == written and (slack >= 0) == written, "(slack %d)" % slack)

    # Keep the test scene at the smallest spacing well inside the condition
    passed &= scene_check()

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    raise SystemExit(main())
