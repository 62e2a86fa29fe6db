"""Self-test of the buffer rotation model, and vectors for the unit testbench.

Run from the repository root:
python3 model/test_buffer_ctrl.py [--vectors DIR [--seed N] [--case random|steady|late|short|held|edge|fast]]
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import buffer_ctrl, wear_tx  # noqa: E402

LINE = 2250
COLUMNS = 2048
# The receiver's pt_close comes 2 + 176 cycles after the capture of the last point, so that
# search_start follows that capture by 190 cycles in continuous streaming.
CLOSE = 178
LATENCY_LIMIT = 4750
LATENCY = 4439
FILL = buffer_ctrl.FILL_DELAY
RECORD_WORDS = wear_tx.RECORD_WORDS

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("  FAIL " + message)


def line_profile(start, last_column=COLUMNS - 1, next_open=None):
    """A profile opened at start whose last point is at column last_column.

    It closes CLOSE cycles after its last point, or at next_open if that comes first.
    """
    last_point = start + last_column
    close = last_point + CLOSE
    if next_open is not None and next_open < close:
        close = next_open
    return dict(open_cycle=start, close_cycle=close, last_point=last_point)


def stream(starts, last_columns=None):
    profiles = []
    for number, start in enumerate(starts):
        last_column = COLUMNS - 1 if last_columns is None else last_columns[number]
        next_open = starts[number + 1] if number + 1 < len(starts) else None
        profiles.append(line_profile(start, last_column, next_open))
    return profiles


def latency(profile, result):
    """Cycles from the last point's capture to the port's take of the last wear word."""
    return result["last_take"] - profile["last_point"]


def test_steady_stream():
    print("steady stream at the line rate")
    profiles = stream([100 + LINE * k for k in range(8)])
    results = buffer_ctrl.schedule(profiles)
    for number, (profile, result) in enumerate(zip(profiles, results)):
        check(not result["dropped"], "profile %d dropped in a steady stream" % number)
        check(result["search_start"] == profile["last_point"] + 190,
              "profile %d search does not start 190 cycles after its last point" % number)
        check(result["refine_start"] == result["search_start"] + LINE,
              "profile %d refine does not start 2,250 cycles after its search" % number)
        bound = CLOSE + FILL + 1 + LINE + buffer_ctrl.HANDOVER_CYCLES + 1
        check(latency(profile, result) <= bound,
              "profile %d latency %d over %d" % (number, latency(profile, result), bound))
        check(latency(profile, result) <= LATENCY_LIMIT, "profile %d misses 4,750" % number)
        check(result["refine_done"] == result["last_take"] + 1,
              "profile %d refine_done not in the cycle after its last take" % number)
    print("  latency %d cycles" % latency(profiles[0], results[0]))


def test_late_next_profile():
    print("next column 0 arrives 1,000 cycles late")
    starts = [100 + LINE * k for k in range(3)]
    starts += [starts[-1] + LINE + 1000, starts[-1] + 2 * LINE + 1000]
    profiles = stream(starts)
    results = buffer_ctrl.schedule(profiles)
    for number, (profile, result) in enumerate(zip(profiles, results)):
        check(not result["dropped"], "profile %d dropped" % number)
        check(latency(profile, result) <= LATENCY_LIMIT,
              "profile %d ends %d cycles after its last point" % (number, latency(profile, result)))
    print("  profile before the gap: latency %d cycles" % latency(profiles[2], results[2]))


def test_short_profile_during_search():
    print("short profile closes 500 cycles into a search")
    first = line_profile(100)
    search_start = first["close_cycle"] + FILL + 1
    # The short profile opens at the next line and closes, with the next column 0, 500 cycles
    # into the first profile's search.
    short_open = first["close_cycle"] + 13
    short_close = search_start + 500 - FILL
    profiles = [first,
                dict(open_cycle=short_open, close_cycle=short_close, last_point=short_close - 100),
                line_profile(short_close)]
    results = buffer_ctrl.schedule(profiles)
    check(results[0]["search_start"] == search_start, "first search moved")
    check(results[0]["refine_start"] == search_start + LINE,
          "running search was cut short or delayed: refine at %s" % results[0]["refine_start"])
    check(results[1]["search_start"] == search_start + LINE,
          "short profile searched at %s, not at the handoff" % results[1]["search_start"])
    check(not any(result["dropped"] for result in results), "a profile was dropped")


def held_stream(word, hold, count=10):
    """A steady stream whose first record waits at the port for hold cycles from word on."""
    profiles = stream([100 + LINE * k for k in range(count)])
    profiles[0]["wear_stalls"] = {word: hold}
    return profiles, buffer_ctrl.schedule(profiles)


def test_held_record():
    print("record held at the port from word 257 across three column 0s")
    hold = 3 * LINE + 1000
    profiles, results = held_stream(RECORD_WORDS - 2, hold)
    first = profiles[0]["last_point"]
    dropped = [number for number, result in enumerate(results) if result["dropped"]]
    records = [result["sequence"] for result in results if not result["dropped"]]
    print("  dropped profiles %s, records %s" % (dropped, records))

    # Refine holds its buffer until the last take
    check(results[0]["refine_done"] == first + LATENCY + hold + 1,
          "refine ended at %s, not in the cycle after the last take at %d"
          % (results[0]["refine_done"], first + LATENCY + hold))

    # Search keeps its buffer and hands it over at refine_done
    check(results[1]["search_start"] == profiles[1]["last_point"] + 190, "second search moved")
    check(results[1]["refine_start"] == results[0]["refine_done"] + 1,
          "handoff does not follow the held record")

    # One profile fills and waits, and later column 0s take its buffer over
    waiting = results[2]["buffer"]
    check(waiting is not None, "profile 2 got no buffer")
    check(all(results[k]["buffer"] == waiting for k in range(3, 7)),
          "profiles 3 to 6 did not take over the waiting buffer: %s"
          % [results[k]["buffer"] for k in range(3, 7)])
    check(dropped == [2, 3, 4, 5], "expected profiles 2 to 5 discarded, got %s" % dropped)
    check(records == [0, 1, 6, 7, 8, 9], "records %s, expected 0, 1, 6 to 9" % records)
    check(results[6]["search_start"] == profiles[6]["last_point"] + 190,
          "rotation did not resume with profile 6")

    print("record held from word 255 ends with the same take")
    _, early = held_stream(RECORD_WORDS - 4, hold)
    check(early[0]["refine_done"] == results[0]["refine_done"],
          "hold from word 255 ends at %s" % early[0]["refine_done"])
    check([result["dropped"] for result in early] == [result["dropped"] for result in results],
          "hold from word 255 drops other profiles")


def test_freed_after_last_take():
    print("buffer freed at the edge after the last take")

    # Place the last take one cycle before profile 5's fill_open, then in its cycle
    profiles = stream([100 + LINE * k for k in range(8)])
    fill_open = profiles[5]["open_cycle"] + FILL
    normal_take = profiles[0]["last_point"] + LATENCY
    for hold, expected in ((fill_open - 1 - normal_take, [2, 3]),
                           (fill_open - normal_take, [2, 3, 4])):
        _, results = held_stream(RECORD_WORDS - 2, hold, count=8)
        dropped = [number for number, result in enumerate(results) if result["dropped"]]
        print("  last take in cycle %d, fill_open of profile 5 in cycle %d: dropped %s"
              % (normal_take + hold, fill_open, dropped))
        check(results[0]["refine_done"] == normal_take + hold + 1,
              "hold %d: refine ended at %s" % (hold, results[0]["refine_done"]))
        check(dropped == expected, "hold %d: expected %s dropped, got %s" % (hold, expected, dropped))


def test_profiles_faster_than_lines():
    print("short profiles faster than the line rate")
    starts = [100 + 700 * k for k in range(8)]
    profiles = stream(starts, last_columns=[600] * 8)
    results = buffer_ctrl.schedule(profiles)
    dropped = [number for number, result in enumerate(results) if result["dropped"]]
    searched = [number for number, result in enumerate(results) if result["search_start"]]
    print("  searched %s, dropped %s" % (searched, dropped))
    check(set(dropped) | set(searched) == set(range(8)), "a profile was neither searched nor dropped")
    starts_seen = [results[number]["search_start"] for number in searched]
    check(all(later - earlier >= LINE for earlier, later in zip(starts_seen, starts_seen[1:])),
          "searches closer than 2,250 cycles")


def test_random_invariants(seed):
    rng = random.Random(seed)
    cycle = 50
    profiles = []
    for _ in range(40):
        length = rng.choice([COLUMNS, COLUMNS, rng.randrange(1, COLUMNS)])
        gap = rng.choice([202, 202, rng.randrange(1, 3000)])
        profiles.append(dict(open_cycle=cycle, close_cycle=cycle + length - 1 + CLOSE,
                             last_point=cycle + length - 1))
        cycle += length + gap
    for number in range(len(profiles) - 1):
        if profiles[number + 1]["open_cycle"] < profiles[number]["close_cycle"]:
            profiles[number]["close_cycle"] = profiles[number + 1]["open_cycle"]
    handovers = [rng.choice([2048, 2048, rng.randrange(300, 9000)]) for _ in profiles]
    for profile in profiles:
        if rng.random() < 0.2:
            profile["wear_stalls"] = {rng.randrange(RECORD_WORDS): rng.randrange(1, 6000)}
    results = buffer_ctrl.schedule(profiles, handover_cycles=handovers)
    order = []
    for number, result in enumerate(results):
        if result["dropped"]:
            check(result["refine_start"] is None, "seed %d: dropped profile %d refined" % (seed, number))
            continue
        check(result["search_start"] is not None and result["refine_done"] is not None,
              "seed %d: profile %d never finished" % (seed, number))
        if result["refine_done"] is not None:
            take = wear_tx.last_take(result["refine_start"] + handovers[number],
                                     profiles[number].get("wear_stalls"))
            check(result["refine_done"] == take + 1,
                  "seed %d: profile %d refine ended at %d, last take at %d"
                  % (seed, number, result["refine_done"], take))
        check(result["refine_start"] - result["search_start"] >= LINE,
              "seed %d: profile %d search cut short" % (seed, number))
        order.append(result["search_start"])
    check(order == sorted(order), "seed %d: searches out of order" % seed)


def directed_inputs(name):
    """Inputs at the unit's ports for the cases above: fill_open and fill_close cycles."""
    if name == "steady":
        profiles = stream([100 + LINE * k for k in range(6)])
    elif name == "late":
        starts = [100 + LINE * k for k in range(3)]
        starts += [starts[-1] + LINE + 1000, starts[-1] + 2 * LINE + 1000]
        profiles = stream(starts)
    elif name == "short":
        first = line_profile(100)
        search_start = first["close_cycle"] + FILL + 1
        short_close = search_start + 500 - FILL
        profiles = [first,
                    dict(open_cycle=first["close_cycle"] + 13, close_cycle=short_close),
                    line_profile(short_close)]
    else:
        profiles = stream([100 + 700 * k for k in range(8)], last_columns=[600] * 8)
    opens = [profile["open_cycle"] + FILL for profile in profiles]
    closes = {profile["close_cycle"] + FILL: (200 + number, number % 8)
              for number, profile in enumerate(profiles)}
    return opens, closes


def write_vectors(folder, seed, case="random"):
    """Scripted inputs for rpe_buffer_ctrl and the model's expected events."""
    rng = random.Random(seed)
    opens = []
    closes = {}
    cycle = 20
    for _ in range(24):
        length = rng.choice([COLUMNS, rng.randrange(1, COLUMNS), rng.randrange(1, 400)])
        opens.append(cycle)
        close = cycle + length + CLOSE
        gap = rng.choice([13, rng.randrange(1, 600), rng.randrange(1, 4000)])
        next_open = close + gap
        if rng.random() < 0.3:
            next_open = rng.randrange(cycle + 1, close + 1)
        if next_open > close:
            closes[close] = (rng.randrange(0, 257), rng.randrange(0, 8))
        else:
            closes[next_open] = (rng.randrange(0, 257), rng.randrange(0, 8))
        cycle = next_open
    cycles = cycle + 6 * LINE * 2
    searches = [(rng.randrange(2048, 2200), rng.randrange(512), rng.randrange(65536),
                 rng.randrange(2)) for _ in range(64)]
    handovers = [rng.choice([rng.randrange(200, 2049), rng.randrange(2049, 8000)])
                 for _ in range(64)]
    stalls = [{rng.randrange(RECORD_WORDS): rng.randrange(1, 4000)} if rng.random() < 0.3 else None
              for _ in range(64)]
    if case != "random":
        opens, closes = directed_inputs(case)
        cycles = max(closes) + 4 * LINE
        searches = [(buffer_ctrl.SEARCH_CYCLES, 17 * k, 1000 * k, k % 2) for k in range(64)]
        handovers = [buffer_ctrl.HANDOVER_CYCLES] * 64
        stalls = [None] * 64

    # Hold the first record at word 257 for four lines, or until its last take falls in the cycle
    # before the fill_open of profile 5
    if case in ("held", "edge"):
        opens, closes = directed_inputs("steady")
        cycles = max(closes) + 6 * LINE
        normal_take = 100 + COLUMNS - 1 + LATENCY
        hold = 4 * LINE if case == "held" else opens[5] - 1 - normal_take
        stalls[0] = {RECORD_WORDS - 2: hold}
    takes = [wear_tx.last_take(handover, stall) for handover, stall in zip(handovers, stalls)]
    events = buffer_ctrl.simulate(opens, closes, searches, takes, cycles)

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "opens.txt"), "w") as out:
        for value in opens:
            out.write("%d\n" % value)
    with open(os.path.join(folder, "closes.txt"), "w") as out:
        for value in sorted(closes):
            out.write("%d %d %d\n" % (value, closes[value][0], closes[value][1]))
    with open(os.path.join(folder, "searches.txt"), "w") as out:
        for item in searches:
            out.write("%d %d %d %d\n" % item)
    with open(os.path.join(folder, "takes.txt"), "w") as out:
        for value in takes:
            out.write("%d\n" % value)
    kinds = {"grant": 1, "search": 2, "refine": 3, "dropped": 4}
    with open(os.path.join(folder, "expect.txt"), "w") as out:
        for event_cycle, kind, fields in sorted(events, key=lambda item: (item[0], kinds[item[1]])):
            values = list(fields) + [0] * (6 - len(fields))
            out.write("%d %d %s\n" % (event_cycle, kinds[kind], " ".join(str(v) for v in values)))
    with open(os.path.join(folder, "length.txt"), "w") as out:
        out.write("%d\n" % cycles)
    print("vectors: %d events over %d cycles in %s" % (len(events), cycles, folder))


def main():
    test_steady_stream()
    test_late_next_profile()
    test_short_profile_during_search()
    test_held_record()
    test_freed_after_last_take()
    test_profiles_faster_than_lines()
    print("random streams")
    for seed in range(20):
        test_random_invariants(seed)
    if "--vectors" in sys.argv:
        folder = sys.argv[sys.argv.index("--vectors") + 1]
        seed = int(sys.argv[sys.argv.index("--seed") + 1]) if "--seed" in sys.argv else 1
        case = sys.argv[sys.argv.index("--case") + 1] if "--case" in sys.argv else "random"
        write_vectors(folder, seed, case)
    if failures:
        print("FAIL: %d checks" % len(failures))
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
