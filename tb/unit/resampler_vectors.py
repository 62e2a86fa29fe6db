#!/usr/bin/env python3
"""Resampler test vectors"""

import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from profiles import burst, moves  # noqa: E402
from resampler import CLOSE_TIMEOUT, simulate  # noqa: E402

OUT_DIR = os.path.join("build", "unit", "resampler")


def clamp(value):
    return max(-32768, min(32767, value))


def line(count, start, step):
    return [(clamp(round(start[0] + i * step[0])), clamp(round(start[1] + i * step[1])), True)
            for i in range(count)]


def arc(count, center, radius, start_angle, step_angle):
    points = []
    for i in range(count):
        angle = start_angle + i * step_angle
        points.append((clamp(round(center[0] + radius * math.cos(angle))),
                       clamp(round(center[1] + radius * math.sin(angle))), True))
    return points


def walk(rng, count, dark_share):
    y, z = rng.randrange(-20000, 20000), rng.randrange(-20000, 20000)
    heading = rng.uniform(0, 2 * math.pi)
    points = []
    for _ in range(count):
        heading += rng.gauss(0, 0.05)
        length = rng.choice([2, 4, 6, 6, 8, 20])
        y = clamp(round(y + length * math.cos(heading)))
        z = clamp(round(z + length * math.sin(heading)))
        points.append((y, z, rng.random() >= dark_share))
    return points


def darken(points, first, count):
    return [(y, z, bright and not first <= i < first + count) for i, (y, z, bright) in
            enumerate(points)]


class Stream:
    """Per-cycle mapper outputs, grants and spacing, with the expected writes and closes."""

    def __init__(self, rng):
        self.rng = rng
        self.cycle = 4
        self.stimulus = {}
        self.writes = []
        self.closes = []
        self.profiles = 0

    def field(self, cycle, **values):
        entry = self.stimulus.setdefault(cycle, {})
        entry.update(values)

    def profile(self, points, spacing, gaps=None, close_after=CLOSE_TIMEOUT, grant=True,
                incomplete=0, order_err=0, name="", reset_after=None, reset_cycles=1):
        cycles = []
        for i, (y, z, bright) in enumerate(points):
            if gaps:
                self.cycle += gaps[i]
            cycles.append(self.cycle)
            self.field(self.cycle, valid=1, y=y, z=z, bright=int(bright))
            self.cycle += 1
        first = cycles[0]
        self.field(first, open=1, grant=int(grant))
        for cycle in range(first, first + 2):
            self.field(cycle, spacing=spacing)
        if reset_after is not None:
            return self.reset_profile(points, spacing, cycles, reset_after, reset_cycles, name)
        close = cycles[-1] + close_after
        self.field(close, close=1, incomplete=incomplete, order_err=order_err)
        self.profiles += 1
        if grant:
            result = simulate(points, spacing, cycles, close)
            self.writes.extend(result["writes"])
            flags = (order_err << 2) | (result["overrun"] << 1) | incomplete
            self.closes.append((result["close"], result["n_valid"], flags))
            print("profile %2d %-26s points %4d  writes %4d  n_valid %3d  overrun %d"
                  % (self.profiles, name, len(points), len(result["writes"]), result["n_valid"],
                     result["overrun"]))
        else:
            print("profile %2d %-26s points %4d  not granted" % (self.profiles, name, len(points)))
        self.cycle = max(self.cycle, close)
        return close

    def reset_profile(self, points, spacing, cycles, reset_after, reset_cycles, name):
        """A profile cut by a core reset: writes before the reset stand, and it never closes."""
        reset = cycles[0] + reset_after
        for cycle in range(reset, reset + reset_cycles):
            self.field(cycle, reset=1)
        self.profiles += 1
        result = simulate(points, spacing, cycles, None)
        kept = [write for write in result["writes"] if write[0] < reset]
        self.writes.extend(kept)
        print("profile %2d %-26s points %4d  writes %4d  reset at +%d for %d cycles"
              % (self.profiles, name, len(points), len(kept), reset_after, reset_cycles))
        self.cycle = max(self.cycle, reset + reset_cycles)
        return reset + reset_cycles

    def idle(self, cycles):
        self.cycle += cycles


def build(rng):
    stream = Stream(rng)

    # Send a straight line and a circle arc
    stream.profile(line(2048, (-12000, 300), (6, 0)), 25, name="straight line")
    stream.idle(13)
    stream.profile(arc(2048, (0, -1000), 1280, -2.8, 4.0 / 1280), 48, name="circle arc")
    stream.idle(13)
    stream.profile(line(1500, (5000, -9000), (-3, 5)), 25, name="sloped line")
    stream.idle(13)

    # Send random walks with dark points and gaps in time
    for _ in range(3):
        points = walk(rng, rng.randrange(300, 2048), 0.2)
        gaps = [rng.choice([0, 0, 0, 0, 1, 3]) for _ in points]
        stream.profile(points, rng.choice([8, 25, 48, 100]), gaps=gaps,
                       incomplete=rng.randrange(2), order_err=rng.randrange(2), name="random walk")
        stream.idle(rng.randrange(1, 40))

    # End on a long segment, then open a full profile at once
    points = darken(line(1000, (-8000, 0), (6, 1)), 400, 599)
    close = stream.profile(points, 25, close_after=1, name="long final segment")
    stream.cycle = close
    stream.profile(walk(rng, 2048, 0.0), 25, name="full profile at once")
    stream.idle(13)

    # End on a long segment with the normal close
    stream.profile(darken(line(700, (-8000, 0), (6, 1)), 400, 299), 25, name="long final, closed")
    stream.idle(13)

    # Overrun the segment FIFO after a long dark run
    stream.profile(darken(line(1200, (-8000, 4000), (6, -2)), 300, 300), 25, name="overrun")
    stream.idle(13)

    # Keep two jumps of 40 spacings, 500 columns apart, on an ordinary profile
    steps = [(1000, 0) if column in (600, 1100) else (2, 0) for column in range(1, 2048)]
    stream.profile(moves(steps), 25, name="two jumps of 40")
    stream.idle(13)

    # Fill the segment FIFO exactly at the limit, then overrun it one column past
    stream.profile(burst(40, 81, 25, (-9000, 2000)), 25, name="burst at the limit")
    stream.idle(13)
    stream.profile(burst(40, 80, 25, (-9000, 2000)), 25, name="burst past the limit")
    stream.idle(13)

    # End on a jump that the close just allows, then on one that it cuts
    stream.profile(moves([(2, 0)] * 200 + [(59 * 25, 0)], (-9000, 0)), 25, name="final jump of 59")
    stream.idle(13)
    stream.profile(moves([(2, 0)] * 200 + [(60 * 25, 0)], (-9000, 0)), 25, name="final jump of 60")
    stream.idle(13)

    # Refuse a profile its buffer
    stream.profile(line(300, (0, 0), (5, 5)), 25, grant=False, name="not granted")
    stream.idle(13)

    # Try spacing extremes and very short profiles
    stream.profile(line(12, (100, 100), (5, -3)), 0, name="spacing 0")
    stream.idle(13)
    stream.profile(walk(rng, 2048, 0.1), 4000, name="spacing 4000")
    stream.idle(13)
    stream.profile([(10, 10, True)], 25, name="one bright point")
    stream.idle(13)
    stream.profile([(10, 10, True), (40, 50, True)], 25, name="two bright points")
    stream.idle(13)
    stream.profile([(0, 0, False)] * 20, 25, name="all dark")
    stream.idle(13)
    corners = [(-32768, -32768, True), (32767, -32768, True), (32767, 32767, True),
               (-32768, 32767, True), (-32768, -32768, True)]
    stream.profile(corners, 30000, name="corners")
    stream.idle(13)
    stream.profile([(-32768, 0, True), (32767, 0, True)], 65535, name="widest segment")
    stream.idle(13)

    # Reset in mid-profile, then open a profile in the first cycle after it
    points = darken(line(700, (-8000, 0), (6, 1)), 400, 299)
    end = stream.profile(points, 25, reset_after=720, name="reset during a burst")
    stream.cycle = end
    end = stream.profile(walk(rng, 600, 0.1), 25, reset_after=300, reset_cycles=5,
                         name="reset, five cycles")
    stream.cycle = end
    stream.profile(walk(rng, 800, 0.1), 48, name="first cycle after reset")
    stream.idle(13)

    # Close short profiles early, the next one opening in the close cycle
    for _ in range(4):
        points = walk(rng, rng.randrange(50, 400), 0.3)
        close = stream.profile(points, rng.choice([1, 3, 25]), close_after=rng.choice([1, 2, 30]),
                               name="short, closed early")
        stream.cycle = close
    stream.idle(300)
    return stream


def write_hex(name, width, words, comment):
    with open(os.path.join(OUT_DIR, name), "w") as handle:
        handle.write("// %s, generated by tb/unit/resampler_vectors.py\n" % comment)
        for word in words:
            handle.write("%0*x\n" % (width // 4, word))


def main():
    rng = random.Random(int(sys.argv[1]) if len(sys.argv) > 1 else 1)
    os.makedirs(OUT_DIR, exist_ok=True)
    stream = build(rng)
    cycles = stream.cycle

    stimulus = []
    grant = 0
    spacing = 0
    for cycle in range(cycles):
        entry = stream.stimulus.get(cycle, {})
        spacing = entry.get("spacing", spacing)
        word = (spacing << 48) | (entry.get("valid", 0) << 47) | (entry.get("bright", 0) << 46)
        word |= (entry.get("open", 0) << 45) | (entry.get("close", 0) << 44)
        word |= (entry.get("incomplete", 0) << 43) | (entry.get("order_err", 0) << 42)
        word |= (entry.get("grant", grant) << 41) | (entry.get("reset", 0) << 40)
        word |= ((entry.get("y", 0) & 0xFFFF) << 16) | (entry.get("z", 0) & 0xFFFF)
        stimulus.append(word)

    writes = sorted(stream.writes)
    write_hex("stimulus.hex", 64, stimulus, "mapper outputs per cycle")
    write_hex("writes.hex", 64, [(cycle << 44) | (address << 32) | data
                                 for cycle, address, data in writes], "expected buffer writes")
    write_hex("closes.hex", 32, [(cycle << 12) | (n_valid << 3) | flags
                                 for cycle, n_valid, flags in stream.closes], "expected closes")
    write_hex("counts.hex", 32, [cycles, len(writes), len(stream.closes)], "cycles, writes, closes")
    print("%d cycles, %d writes, %d closes written to %s" % (cycles, len(writes),
                                                            len(stream.closes), OUT_DIR))


if __name__ == "__main__":
    main()
