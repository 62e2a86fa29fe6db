"""Resampler reference model"""

import math

TARGETS = 256
FIFO_DEPTH = 32

# Cycles from a profile's last point to its close on the mapper outputs
CLOSE_TIMEOUT = 176

# Fixed point
GUARD = 4
LENGTH_ITERATIONS = 8
ANGLE_ITERATIONS = 14
ANGLE_FRACTION = 4
QUOTIENT_BITS = 12
GAIN_SHIFT = 17
LENGTH_SHIFT = GAIN_SHIFT + GUARD - 2

# Latencies in cycles: a point on the mapper outputs to the FIFO decision on its segment, an
# emitted target to its point word request, and a chord issued to its angle word
SEGMENT_DECISION = 18
POINT_REQUEST = 17
ANGLE_LATENCY = 20


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def cordic_gain(iterations):
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


GAIN_CONSTANT = round(2 ** GAIN_SHIFT / cordic_gain(LENGTH_ITERATIONS))
ATAN_TABLE = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** (16 + ANGLE_FRACTION))
              for i in range(ANGLE_ITERATIONS)]
ANGLE_MASK = (1 << (16 + ANGLE_FRACTION)) - 1


def shift_round(value, places):
    if places == 0:
        return value
    return (value + (1 << (places - 1))) >> places


def rotate(x, y, z, iterations):
    """Vectoring iterations towards the x axis, rounding each shifted term."""
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + shift_round(y, i), y - shift_round(x, i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - shift_round(y, i), y + shift_round(x, i), z - ATAN_TABLE[i]
    return x, y, z


def segment_length(dy, dz):
    """Segment length in 1/256 mm."""
    if dy < 0:
        dy, dz = -dy, -dz
    x, _, _ = rotate(dy << GUARD, dz << GUARD, 0, LENGTH_ITERATIONS)
    return (x * GAIN_CONSTANT + (1 << (LENGTH_SHIFT - 1))) >> LENGTH_SHIFT


def chord_angle(dy, dz):
    """Binary angle of a chord, after scaling it up to 16 significant bits."""
    if dy < 0:
        x, y, z = -dy, -dz, 1 << (15 + ANGLE_FRACTION)
    else:
        x, y, z = dy, dz, 0
    shift = 16 - (x | (~y if y < 0 else y)).bit_length()
    _, _, z = rotate(x << shift, y << shift, z, ANGLE_ITERATIONS)
    return (((z & ANGLE_MASK) + (1 << (ANGLE_FRACTION - 1))) >> ANGLE_FRACTION) & 0xFFFF


def divide(offset, length):
    """Interpolation fraction floor(offset * 2^12 / length), offset < length."""
    remainder = offset
    quotient = 0
    for _ in range(QUOTIENT_BITS):
        remainder <<= 1
        quotient <<= 1
        if remainder >= length:
            remainder -= length
            quotient |= 1
    return quotient


def interpolate(start, delta, fraction):
    return start + ((fraction * delta + (1 << (QUOTIENT_BITS - 1))) >> QUOTIENT_BITS)


def spacing_scale(spacing):
    """Exponent and reciprocal that scale an angle step by 4 / h."""
    spacing = max(spacing, 1)
    exponent = spacing.bit_length()
    normalized = spacing << (16 - exponent)
    return exponent, (1 << 23) // normalized


def curvature(step, exponent, reciprocal):
    """Curvature in 2^-12 turn per mm from a signed angle step in binary-angle units."""
    scaled = (step * reciprocal) >> (4 + exponent)
    value = (scaled + 1) >> 1
    return max(-128, min(127, value))


def angle_word(angle, curv):
    return (angle << 16) | ((curv & 0xFF) << 8) | 0x01


def point_word(y, z):
    return ((y & 0xFFFF) << 16) | (z & 0xFFFF)


def simulate(mapped, spacing, cycles, close_cycle=None):
    """Cycle-accurate run of one profile.

    mapped holds (y, z, bright) for every point of the profile in order, cycles the cycle in which
    each is on the mapper outputs, the first being the profile's open. close_cycle is the cycle of
    the mapper's close, or None for a profile that is never closed. Returns the writes as
    (cycle, address, data), the cycle of fill_close, n_valid, the overrun flag and the most
    segments that the FIFO held.
    """
    h = max(spacing, 1)
    step_arc = h << 2
    exponent, reciprocal = spacing_scale(spacing)
    arrivals = {cycle: point for cycle, point in zip(cycles, mapped)}

    # Arc and target count of each bright point, offset by H - 1 so that the quotient rounds up
    input_previous = None
    arc = step_arc - 1
    count_previous = 0
    offset_previous = 0
    decisions = {}

    # Segment FIFO
    fifo = []
    written = 0
    read = 0
    peak = 0
    overrun = 0

    # Target generator
    head = None
    offset = 0
    index = 0
    emitted_last = False
    requests = {}

    def schedule(when, request):
        requests.setdefault(when, []).append(request)

    # Angle history and write port
    history = [None, None]
    history_index = 0
    owed = False
    issued_last = False
    words = {}
    last_final = 0
    queue = []
    pending = None
    writes = []
    n_valid = 0

    end = (close_cycle if close_cycle is not None else max(cycles) + 1200) + 2
    for cycle in range(min(cycles), end):
        # Measure a bright point from the input register and count the targets before it
        point = arrivals.get(cycle - 1)
        if point is not None and point[2]:
            y, z = point[0], point[1]
            if input_previous is None:
                length = 0
            else:
                length = segment_length(y - input_previous[0], z - input_previous[1])
            arc += length
            if arc >= TARGETS * step_arc:
                count, remainder = TARGETS, 0
            else:
                count, remainder = divmod(arc, step_arc)
            if count > count_previous:
                segment = (input_previous[0], input_previous[1], y, z, length, offset_previous)
                decisions[cycle + SEGMENT_DECISION - 1] = segment
            count_previous = count
            offset_previous = step_arc - 1 - remainder
            input_previous = (y, z)

        # Queue a segment that holds a target, or drop it and every later one
        segment = decisions.pop(cycle, None)
        if segment is not None and not overrun:
            if written - read == FIFO_DEPTH:
                overrun = 1
            else:
                fifo.append(segment + (cycle + 1,))
                written += 1
                peak = max(peak, written - read)

        # Step the target generator
        pop = False
        emit = False
        if head is not None:
            y0, z0, y1, z1, length = head
            if index == TARGETS:
                pop = True
            elif not emitted_last:
                fraction = divide(offset, length)
                target = (interpolate(y0, y1 - y0, fraction), interpolate(z0, z1 - z0, fraction))
                schedule(cycle + POINT_REQUEST, ("point", index, target))
                index += 1
                emit = True
                if offset + step_arc >= length:
                    pop = True
                else:
                    offset += step_arc
        emitted_last = emit
        if (head is None or pop) and read < len(fifo) and fifo[read][6] <= cycle:
            head = fifo[read][:5]
            offset = fifo[read][5]
            read += 1
        elif pop:
            head = None

        # Issue chords: the final one with each new target, the provisional one in a gap
        point_request = None
        for kind, k, target in requests.pop(cycle, []):
            point_request = (k, point_word(*target))
            if k >= 1:
                start = history[0] if k >= 2 else history[1]
                angle = chord_angle(target[0] - start[0], target[1] - start[1])
                step = to_signed(angle - last_final, 16)
                curv = 0 if k == 1 else curvature(step, exponent, reciprocal)
                last_final = angle
                words.setdefault(cycle + ANGLE_LATENCY, []).append(("final", k - 1, angle_word(angle, curv)))
                issued_last = True
            else:
                issued_last = False
            history = [history[1], target]
            owed = k >= 1
        if point_request is None:
            if owed and not issued_last and (cycle + 1) not in requests:
                angle = chord_angle(history[1][0] - history[0][0], history[1][1] - history[0][1])
                curv = curvature(to_signed(angle - last_final, 16), exponent, reciprocal)
                words.setdefault(cycle + ANGLE_LATENCY, []).append(
                    ("provisional", history_index, angle_word(angle, curv)))
                owed = False
                issued_last = True
            else:
                issued_last = False
        else:
            history_index = point_request[0]

        # Collect the angle words that reach the write port
        for kind, k, word in words.pop(cycle, []):
            if kind == "final":
                queue.append((k, word))
                pending = None
            else:
                pending = (k, word)

        # Choose the write for the next cycle
        choice = None
        if point_request is not None:
            choice = (point_request[0], point_request[1])
        elif queue:
            k, word = queue.pop(0)
            choice = (256 + k, word)
        elif pending is not None:
            k, word = pending
            pending = None
            choice = (256 + k, word)
        assert len(queue) <= 1
        if choice is not None and (close_cycle is None or cycle < close_cycle):
            writes.append((cycle + 1, choice[0], choice[1]))
            if choice[0] >= 256:
                n_valid = choice[0] - 256 + 1

    return {
        "writes": writes,
        "close": None if close_cycle is None else close_cycle + 1,
        "n_valid": n_valid,
        "overrun": overrun,
        "fifo_peak": peak,
    }


def resample(mapped, spacing, cycles, close_cycle=None):
    """Buffer contents of one profile: points and (angle, curvature) of the valid targets."""
    result = simulate(mapped, spacing, cycles, close_cycle)
    words = [None] * 512
    for _, address, data in result["writes"]:
        words[address] = data
    n_valid = result["n_valid"]
    points = [(to_signed(words[k] >> 16, 16), to_signed(words[k], 16)) for k in range(n_valid)]
    angle_curv = [(words[256 + k] >> 16, (words[256 + k] >> 8) & 0xFF) for k in range(n_valid)]
    return {
        "points": points,
        "angle_curv": angle_curv,
        "words": words,
        "writes": result["writes"],
        "n_valid": n_valid,
        "overrun": result["overrun"],
    }
