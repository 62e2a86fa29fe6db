#!/usr/bin/env python3
"""Resampler model self-test"""

import math

from resampler import CLOSE_TIMEOUT, resample, simulate, to_signed


def check(name, passed, detail=""):
    print("%-44s %s %s" % (name, "ok" if passed else "FAIL", detail))
    return passed


def line(count, step):
    return [(-6000 + i * step[0], 100 + i * step[1], True) for i in range(count)]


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

    # Drop points that find the skid FIFO full
    points = line(300, (6, 0)) + line(900, (6, 0))[600:]
    cycles = list(range(300)) + list(range(600, 900))
    run = simulate(points, 25, cycles, 900 + CLOSE_TIMEOUT)
    passed &= check("dark run then dense points: overrun", run["overrun"] == 1)

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    raise SystemExit(main())
