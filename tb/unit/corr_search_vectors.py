#!/usr/bin/env python3
"""Correlation search test vectors"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from corr_search import search  # noqa: E402

OUT_DIR = os.path.join("build", "unit", "corr_search")
LANE_COUNTS = (4, 8, 12)


def word(angle, curvature, flags=0):
    return ((angle & 0xFFFF) << 16) | ((curvature & 0xFF) << 8) | (flags & 0xFF)


def random_pairs(rng, count):
    return [(rng.randrange(65536), rng.randrange(-128, 128)) for _ in range(count)]


def planted_case(rng, base, lanes, noise):
    signature = random_pairs(rng, 512)
    shift = rng.randrange(8 * lanes)
    rotation = rng.randrange(-3000, 3000)
    buffer = []
    for k in range(256):
        angle, curvature = signature[(base + shift + k) % 512]
        curvature = max(-128, min(127, curvature + rng.randrange(-noise, noise + 1)))
        buffer.append(((angle - rotation) & 0xFFFF, curvature))
    return buffer, signature


def build_cases(rng, lanes):
    cases = []

    # Add random data at full and partial length
    for n_valid in (256, 200, 97, 3):
        cases.append((random_pairs(rng, 256), random_pairs(rng, 512), n_valid,
                      rng.randrange(512), 0))

    # Plant the signature in the buffer, with the window wrapping past 511
    for base in (0, 37, 500, 511 - 4 * lanes):
        buffer, signature = planted_case(rng, base, lanes, 6)
        cases.append((buffer, signature, rng.randrange(120, 257), base, 16))

    # Tie every offset, so the base must win
    flat = [(rng.randrange(65536), 0) for _ in range(512)]
    cases.append((random_pairs(rng, 256), flat, 256, 300, 0))

    # Repeat the signature with period LANES, so every lane of a pass ties with the next pass
    period = random_pairs(rng, lanes)
    periodic = [period[s % lanes] for s in range(512)]
    cases.append((random_pairs(rng, 256), periodic, 180, 5, 0))

    # Drive the sums to their extremes
    cases.append(([(32768, -128)] * 256, [(0, -128)] * 512, 256, 0, 0))
    cases.append(([(1, 127)] * 256, [(32768, -128)] * 512, 256, 9, 0))
    cases.append(([(0x7FFF, -128)] * 256, [(0xFFFE, 127)] * 512, 256, 17, 0))

    # Truncate small negative and positive means toward zero
    cases.append(([(7, 1)] + [(0, 1)] * 255, [(0, 1)] * 512, 3, 44, 3))
    cases.append(([(65529, 1)] + [(0, 1)] * 255, [(0, 1)] * 512, 3, 45, 3))
    cases.append(([(rng.randrange(-40, 40) & 0xFFFF, 1) for _ in range(256)], [(0, 1)] * 512,
                  10, 46, 3))

    # Skip the search below N_MIN and below three points
    for n_valid, n_min in ((0, 0), (1, 0), (2, 2), (15, 16), (16, 16), (256, 300), (3, 3)):
        cases.append((random_pairs(rng, 256), random_pairs(rng, 512), n_valid,
                      rng.randrange(512), n_min))

    return cases


# Write one block of 770 words a case: settings, 256 angle and curvature words, 512 signature
# words and the expected results, after a first word with the number of cases
def write_cases(lanes, cases):
    path = os.path.join(OUT_DIR, "cases_%d.hex" % lanes)
    with open(path, "w") as out:
        out.write("%08x\n" % len(cases))
        for buffer, signature, n_valid, base, n_min in cases:
            o_star, theta0, few = search(buffer, n_valid, signature, base, n_min, lanes)
            out.write("%08x\n" % ((n_min << 18) | (base << 9) | n_valid))
            for angle, curvature in buffer:
                out.write("%08x\n" % word(angle, curvature, 1))
            for angle, curvature in signature:
                out.write("%08x\n" % word(angle, curvature))
            out.write("%08x\n" % ((few << 25) | ((theta0 & 0xFFFF) << 9) | o_star))
    print("corr_search vectors: %d cases for %d lanes in %s" % (len(cases), lanes, path))


def main():
    os.makedirs(OUT_DIR, exist_ok=True)
    for lanes in LANE_COUNTS:
        rng = random.Random(1000 + lanes)
        write_cases(lanes, build_cases(rng, lanes))


if __name__ == "__main__":
    main()
