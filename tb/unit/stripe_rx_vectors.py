#!/usr/bin/env python3
"""Stripe receiver test vectors"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from stripe_rx import receive, simulate  # noqa: E402

OUT_DIR = os.path.join("build", "unit", "stripe_rx")


class Stream:
    """Per-edge stimulus: points, run and resets."""

    def __init__(self, rng):
        self.rng = rng
        self.edge = 0
        self.points = []
        self.run_off = set()
        self.resets = []

    def point(self, column, gap=0):
        self.edge += gap
        self.points.append((self.edge, column, self.rng.randrange(65536), self.rng.randrange(256)))
        self.edge += 1

    def idle(self, cycles):
        self.edge += cycles

    def line(self, columns, blanking=202):
        for column in columns:
            self.point(column)
        self.idle(blanking)

    def reset(self, cycles, offered=True):
        first = self.edge
        for _ in range(cycles):
            if offered:
                self.point(self.rng.randrange(2048))
            else:
                self.edge += 1
        self.resets.append((first, self.edge - 1))

    def stop(self, cycles):
        self.run_off.update(range(self.edge, self.edge + cycles))


def build(rng):
    stream = Stream(rng)

    # Start in reset with points offered, then send from the first cycle
    stream.reset(6)
    stream.line(range(0, 40), blanking=200)

    # Send two full lines back to back
    stream.line(range(2048))
    stream.line(range(2048))

    # Lose column 2047, then column 0
    stream.line(range(2047))
    stream.line(range(1, 2048))

    # Repeat and reverse columns, and leave gaps
    stream.line([0, 1, 2, 2, 3, 1, 4, 10, 9, 600, 2047, 2047, 5])
    stream.line([0, 5, 9, 2000, 2047])

    # Open a new profile before the old one closes
    stream.line([0, 1, 2, 3, 0, 1, 2, 0, 0, 7])

    # Place points just inside and just outside the close
    stream.point(0)
    stream.point(3)
    stream.point(4, gap=189)
    stream.point(5, gap=190)
    stream.idle(300)
    stream.point(0)
    stream.point(8)
    stream.point(2, gap=189)
    stream.idle(300)

    # Stop the engine in the middle of a profile and at a column 0
    stream.point(0)
    stream.point(1)
    stream.stop(20)
    for column in range(2, 30):
        stream.point(column)
    stream.idle(250)
    stream.stop(3)
    stream.point(0)
    stream.point(1)
    stream.point(0)
    stream.point(2)
    stream.idle(250)

    # Reset in the middle of a profile, then send in the first cycle after it
    stream.line(range(0, 100), blanking=0)
    stream.reset(5)
    stream.line(range(0, 60))
    stream.point(0)
    stream.reset(3, offered=False)
    stream.point(0)
    stream.point(1)
    stream.idle(250)

    # Reset with no traffic after it, so that only initial credits follow
    stream.reset(4, offered=False)
    stream.idle(30)
    stream.point(0)
    stream.point(2047)
    stream.idle(250)

    # Send random traffic with errors, pauses and gaps
    for _ in range(20):
        column = 0
        while column < 2048:
            stream.point(column, gap=rng.choice((0, 0, 0, 0, 1, 3)))
            column += rng.choice((1, 1, 1, 1, 1, 2, 5))
            if column > 2047 and rng.random() < 0.8:
                stream.point(2047)
            if rng.random() < 0.01:
                column = max(0, column - rng.randrange(1, 6))
            if rng.random() < 0.0003:
                column = 0
            if rng.random() < 0.001:
                stream.idle(rng.randrange(150, 230))
            if rng.random() < 0.001:
                stream.stop(rng.randrange(1, 40))
        stream.idle(rng.randrange(150, 260))

    return stream


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    rng = random.Random(7)
    stream = build(rng)
    cycles = stream.edge + 400

    def run(edge):
        return edge not in stream.run_off

    trace = simulate(stream.points, run, stream.resets, cycles)
    result = receive(stream.points, run, stream.resets, cycles)

    # Write one stimulus word and one expected word per edge
    points = {edge: (column, row, intensity) for edge, column, row, intensity in stream.points}
    in_reset = set()
    for first, last in stream.resets:
        in_reset.update(range(first, last + 1))
    with open(os.path.join(OUT_DIR, "stimulus.hex"), "w") as out:
        out.write("%016x\n" % cycles)
        for edge in range(cycles):
            word = (int(edge in in_reset) << 38) | (int(run(edge)) << 37)
            if edge in points:
                column, row, intensity = points[edge]
                word |= (1 << 36) | (column << 24) | (row << 8) | intensity
            out.write("%016x\n" % word)
    with open(os.path.join(OUT_DIR, "expected.hex"), "w") as out:
        for outputs in trace:
            out.write("%016x\n" % outputs.word())

    profiles = result["profiles"]
    print("stripe_rx vectors: %d cycles, %d points, %d profiles, %d incomplete, %d with order "
          "errors, %d drops, %d credits" % (
              cycles, len(stream.points), len(profiles),
              sum(1 for p in profiles if p["incomplete"]),
              sum(1 for p in profiles if p["order_err"]), len(result["drops"]),
              len(result["credits"])))


if __name__ == "__main__":
    main()
