#!/usr/bin/env python3
"""Correlation search model self-test"""

from corr_search import search


def spike_signature(position):
    signature = [(0, 0)] * 512
    signature[position] = (0, 100)
    return signature


def check(name, got, expected):
    print("%-40s %s" % (name, "ok" if got == expected else "FAIL %r != %r" % (got, expected)))
    return got == expected


def main():
    passed = True

    # Find a curvature spike at target 10 matching sample 250
    buffer = [(0, 0)] * 256
    buffer[10] = (0, 90)
    passed &= check("spike found", search(buffer, 256, spike_signature(250), 200, 3, 8),
                    (240, 0, 0))

    # Wrap the window past sample 511
    passed &= check("window wraps", search(buffer, 256, spike_signature(15), 500, 3, 8),
                    (5, 0, 0))

    # Miss a spike that lies outside the window
    passed &= check("outside window", search(buffer, 256, spike_signature(250), 0, 3, 8),
                    (0, 0, 0))

    # Ignore targets at and past n_valid
    passed &= check("n_valid masks", search(buffer, 10, spike_signature(250), 200, 3, 8),
                    (200, 0, 0))

    # Give a tie to the lowest offset from the base
    passed &= check("tie", search([(0, 1)] * 256, 256, [(0, 1)] * 512, 300, 3, 8), (300, 0, 0))

    # Take the mean angle difference, truncated toward zero
    passed &= check("mean angle", search([(100, 0)] * 256, 256, [(400, 0)] * 512, 0, 3, 8),
                    (0, 300, 0))
    passed &= check("truncation negative", search([(7, 0)] + [(0, 0)] * 255, 3, [(0, 0)] * 512, 0, 3, 8),
                    (0, -2, 0))
    passed &= check("truncation positive", search([(65529, 0)] + [(0, 0)] * 255, 3, [(0, 0)] * 512, 0, 3, 8),
                    (0, 2, 0))
    passed &= check("angle wraps", search([(65000, 0)] * 256, 256, [(100, 0)] * 512, 0, 3, 8),
                    (0, 636, 0))
    passed &= check("largest negative", search([(32768, 0)] * 256, 256, [(0, 0)] * 512, 0, 3, 8),
                    (0, -32768, 0))

    # Skip the search below N_MIN and below three
    passed &= check("below n_min", search(buffer, 15, spike_signature(250), 77, 16, 8),
                    (77, 0, 1))
    passed &= check("below three", search(buffer, 2, spike_signature(250), 78, 0, 8), (78, 0, 1))
    passed &= check("three searched", search(buffer, 3, spike_signature(250), 79, 0, 8)[2], 0)

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    raise SystemExit(main())
