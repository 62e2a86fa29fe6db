#!/usr/bin/env python3
"""Stripe receiver model self-test"""

from stripe_rx import CLOSE_TIMEOUT, receive


def points(start, columns, gaps=None):
    edge = start
    result = []
    for index, column in enumerate(columns):
        if gaps:
            edge += gaps[index]
        result.append((edge, column, index, 100))
        edge += 1
    return result


def check(name, got, expected):
    print("%-40s %s" % (name, "ok" if got == expected else "FAIL %r != %r" % (got, expected)))
    return got == expected


def main():
    passed = True

    # Return eight initial credits after the reset
    result = receive([], cycles=40)
    passed &= check("initial credits", result["credits"], list(range(2, 10)))

    # Give point credits priority over initial credits
    result = receive(points(0, [0, 1, 2, 3]), cycles=40)
    passed &= check("point credits first", result["credits"], list(range(2, 14)))

    # Accept a full line and close CLOSE_TIMEOUT cycles after its last point
    result = receive(points(100, range(2048)))
    profile = result["profiles"][0]
    passed &= check("full line", (len(profile["points"]), profile["open_cycle"],
                                  profile["close_cycle"], profile["incomplete"],
                                  profile["order_err"]), (2048, 102, 2149 + CLOSE_TIMEOUT, 0, 0))

    # Accept a point CLOSE_TIMEOUT cycles after the last one, drop one a cycle later
    result = receive(points(0, [0, 5, 6], gaps=[20, CLOSE_TIMEOUT - 1, CLOSE_TIMEOUT]))
    profile = result["profiles"][0]
    passed &= check("close boundary", ([p[0] for p in profile["points"]], result["drops"]),
                    ([0, 5], [2 * CLOSE_TIMEOUT + 23]))

    # Close and open in one cycle at a repeated column 0
    result = receive(points(0, [0, 1, 0, 2047]))
    first, second = result["profiles"]
    passed &= check("column 0 closes", (first["close_cycle"], second["open_cycle"],
                                        first["incomplete"], second["incomplete"]),
                    (4, 4, 1, 0))

    # Drop repeated and decreasing columns and flag the profile
    result = receive(points(0, [0, 3, 3, 2, 4, 2047]))
    profile = result["profiles"][0]
    passed &= check("order errors", ([p[0] for p in profile["points"]], result["drops"],
                                     profile["order_err"]), ([0, 3, 4, 2047], [4, 5], 1))

    # Drop points with no profile open, without flagging a profile
    result = receive(points(0, [5, 6, 0, 7]))
    passed &= check("no profile open", (result["drops"], result["profiles"][0]["order_err"]),
                    ([2, 3], 0))

    # Ignore points while stopped
    result = receive(points(0, [0, 1, 2, 3]), run=lambda edge: edge not in (3, 4))
    profile = result["profiles"][0]
    passed &= check("run low", ([p[0] for p in profile["points"]], result["drops"]),
                    ([0, 1], []))

    # Lose the points and credits of a reset, then send in the first cycle after it
    result = receive(points(0, [0, 1, 2]) + points(10, [0, 2047]), resets=[(2, 9)])
    passed &= check("reset", ([len(p["points"]) for p in result["profiles"]],
                              result["credits"][:3]), ([2], [12, 13, 14]))

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    raise SystemExit(main())
