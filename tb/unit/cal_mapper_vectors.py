#!/usr/bin/env python3
"""Calibration mapper test vectors"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from cal_mapper import LATENCY, bank_words, map_point  # noqa: E402

OUT_DIR = os.path.join("build", "unit", "cal_mapper")
THRESHOLD = 100


def build_grid(rng):
    # Fill a smooth grid, then random nodes and full-scale steps in some rows
    grid = []
    for row in range(32):
        nodes = []
        for column in range(32):
            if row < 12:
                y = column * 1800 - 28000 + rng.randrange(-50, 50)
                z = row * 2000 - 30000 + rng.randrange(-50, 50)
            elif row < 24:
                y = rng.randrange(-32768, 32768)
                z = rng.randrange(-32768, 32768)
            else:
                y = 32767 if (row + column) % 2 else -32768
                z = -32768 if (row + column) % 2 else 32767
            nodes.append((y, z))
        grid.append(nodes)
    return grid


def build_points(rng):
    columns = {0, 1, 2046, 2047}
    rows = {0, 1, 31, 32, 65503, 65504, 65535}
    for cell in range(32):
        edge = -(-cell * 2048 // 31)
        columns.update(c for c in (edge - 1, edge) if 0 <= c < 2048)
        edge = -(-cell * 65536 // 31)
        rows.update(r for r in (edge - 1, edge, edge + 1) if 0 <= r < 65536)
    points = [(column, row) for column in sorted(columns) for row in (0, 65535)]
    points += [(column, row) for row in sorted(rows) for column in (0, 2047)]
    points += [(rng.randrange(2048), rng.randrange(65536)) for _ in range(6000)]
    return points


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    rng = random.Random(11)
    grid = build_grid(rng)
    points = build_points(rng)

    even, odd = bank_words(grid)
    for name, words in (("bank_even.hex", even), ("bank_odd.hex", odd)):
        with open(os.path.join(OUT_DIR, name), "w") as out:
            out.writelines("%08x\n" % word for word in words)

    # Interleave idle cycles, with random markers and garbage points in every cycle
    stimulus = []
    expected = []
    queue = list(points)
    while queue:
        word = (rng.randrange(16) << 36) | (rng.randrange(2048) << 24) | (rng.randrange(65536) << 8)
        word |= rng.randrange(256)
        valid = rng.random() < 0.8
        if valid:
            column, row = queue.pop(0)
            intensity = rng.choice((THRESHOLD - 1, THRESHOLD, THRESHOLD + 1, rng.randrange(256)))
            word = (word & (0xF << 36)) | (1 << 40) | (column << 24) | (row << 8) | intensity
        stimulus.append(word)

    for _ in range(LATENCY + 4):
        stimulus.append(0)

    for cycle in range(len(stimulus)):
        source = cycle - LATENCY
        word = 0
        if source >= 0:
            stim = stimulus[source]
            markers = (stim >> 36) & 0xF
            valid = (stim >> 40) & 1
            word = markers << 34
            if valid:
                column = (stim >> 24) & 0x7FF
                row = (stim >> 8) & 0xFFFF
                intensity = stim & 0xFF
                y, z = map_point(grid, column, row)
                word |= (1 << 33) | (int(intensity >= THRESHOLD) << 32)
                word |= ((y & 0xFFFF) << 16) | (z & 0xFFFF)
        expected.append(word)

    with open(os.path.join(OUT_DIR, "stimulus.hex"), "w") as out:
        out.write("%016x\n" % len(stimulus))
        out.writelines("%016x\n" % word for word in stimulus)
    with open(os.path.join(OUT_DIR, "expected.hex"), "w") as out:
        out.writelines("%016x\n" % word for word in expected)
    print("cal_mapper vectors: %d points in %d cycles, threshold %d" % (len(points), len(stimulus),
                                                                        THRESHOLD))


if __name__ == "__main__":
    main()
