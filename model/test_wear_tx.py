"""Self-test of the wear output model."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import wear_tx  # noqa: E402

WORDS = wear_tx.RECORD_WORDS
HANDOVER = 1998

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("  FAIL " + message)


def main():
    print("wear_ready high")
    takes = wear_tx.takes(HANDOVER)
    check(takes == list(range(HANDOVER - WORDS + 2, HANDOVER + 2)),
          "words not taken one a cycle from the cycle after their handover")
    print("  last word taken in cycle %d" % takes[-1])

    print("wear_ready low from word 257")
    for hold in (1, 2, 50, 5000):
        held = wear_tx.takes(HANDOVER, {WORDS - 2: hold})
        check(held[:WORDS - 2] == takes[:WORDS - 2], "hold %d moved the first 257 takes" % hold)
        check(held[-2:] == [takes[-2] + hold, takes[-1] + hold],
              "hold %d: pose words taken in cycles %s" % (hold, held[-2:]))
    print("  pose words taken %d cycles late after a hold of %d" % (held[-1] - takes[-1], hold))

    # The refiner stalls too once the skid register is full
    print("wear_ready low from earlier words")
    for word in (0, 1, 100, WORDS - 4, WORDS - 3, WORDS - 1):
        held = wear_tx.takes(HANDOVER, {word: 40})
        check(held[-1] == takes[-1] + 40, "hold from word %d: last take in cycle %d, expected %d"
              % (word, held[-1], takes[-1] + 40))
        check(all(later > earlier for earlier, later in zip(held, held[1:])),
              "hold from word %d: two takes in one cycle" % word)

    print("several stalls in one record")
    held = wear_tx.takes(HANDOVER, {3: 7, 200: 11, WORDS - 1: 2})
    check(held[-1] == takes[-1] + 20, "stalls of 7, 11 and 2 cycles delay the last take by %d"
          % (held[-1] - takes[-1]))
    check(wear_tx.last_take(HANDOVER) == HANDOVER + wear_tx.SENT_DELAY - 1,
          "record_sent does not follow the last handover by %d cycles" % wear_tx.SENT_DELAY)

    if failures:
        print("FAIL: %d checks" % len(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
