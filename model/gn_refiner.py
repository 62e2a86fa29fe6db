"""Gauss-Newton refiner reference model."""

TARGETS = 256
ITERATIONS = 5
GRID_NODES = 32
CELL_BITS = 9
GRID_SPAN = (GRID_NODES - 1) << CELL_BITS
ARC_SAMPLES = 512
RECORD_TAG = 2

FLAG_FEW_POINTS = 3
FLAG_SINGULAR = 4
FLAG_OFF_GRID = 5

# Sine and cosine: 16 CORDIC rotations on 21-bit x, y with 18 fraction bits and a 20-bit
# angle (binary angle with 4 extra fraction bits). The start value is the CORDIC gain
# 0.607252935 in that format, and ATAN_TABLE[i] is atan(2**-i) / (2 pi) * 2**20, rounded.
CORDIC_STEPS = 16
CORDIC_START = 159188
ATAN_TABLE = [
    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
    652, 326, 163, 81, 41, 20, 10, 5,
]

# The theta step is scaled by 4/pi (round(4/pi * 2**15)) to turn radians/8 into binary angle
FOUR_OVER_PI = 41722

STEP_MAX = (1 << 15) - 1

# Schedule, in edges of the core clock from the edge that takes refine_start
FIRST_ISSUE = 16
ITERATION_CYCLES = 341
WORD_LATENCY = 19
RECORD_WORDS = 1 + TARGETS + 2


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fit_shift(values, width):
    """Smallest right shift that fits every value into a signed word of width bits."""
    combined = 0
    for value in values:
        combined |= value if value >= 0 else -value - 1
    return max(0, combined.bit_length() - (width - 1))


def normalize(value):
    """Return (mantissa in [2**15, 2**16), bit length) of a positive value."""
    length = value.bit_length()
    if length >= 16:
        return value >> (length - 16), length
    return value << (16 - length), length


def sincos(angle):
    """Return (cos, sin) of a 16-bit binary angle, signed, 14 fraction bits."""
    angle &= 0xFFFF
    flip = ((angle >> 15) ^ (angle >> 14)) & 1
    if flip:
        angle ^= 0x8000
    z = to_signed(angle, 16) << 4
    x = CORDIC_START
    y = 0
    for step in range(CORDIC_STEPS):
        x_shift = x >> step
        y_shift = y >> step
        if z >= 0:
            x, y, z = x - y_shift, y + x_shift, z - ATAN_TABLE[step]
        else:
            x, y, z = x + y_shift, y - x_shift, z + ATAN_TABLE[step]
    cos = (x + 8) >> 4
    sin = (y + 8) >> 4
    if flip:
        cos, sin = -cos, -sin
    return cos, sin


def rotate(cos, sin, py, pz):
    """Rotate a point; returns (ry, rz), 17-bit signed, 1/64 mm."""
    ry = (cos * py - sin * pz + (1 << 13)) >> 14
    rz = (sin * py + cos * pz + (1 << 13)) >> 14
    return ry, rz


def interpolate(v00, v01, v10, v11, fy, fz):
    """Bilinear value times 2**18, exact."""
    top = (v00 << CELL_BITS) + (v01 - v00) * fy
    bottom = (v10 << CELL_BITS) + (v11 - v10) * fy
    return (top << CELL_BITS) + (bottom - top) * fz


def evaluate(point, pose, origin, dist_nodes):
    """Grid lookup of one point; returns a dict of the per-point values."""
    cos, sin, ty, tz = pose
    ry, rz = rotate(cos, sin, point[0], point[1])
    u = ry + (ty - origin[0])
    v = rz + (tz - origin[1])
    inside = 0 <= u < GRID_SPAN and 0 <= v < GRID_SPAN
    uc = max(0, min(GRID_SPAN - 1, u))
    vc = max(0, min(GRID_SPAN - 1, v))
    column, fy = uc >> CELL_BITS, uc & ((1 << CELL_BITS) - 1)
    row, fz = vc >> CELL_BITS, vc & ((1 << CELL_BITS) - 1)

    n00 = dist_nodes[row][column]
    n01 = dist_nodes[row][column + 1]
    n10 = dist_nodes[row + 1][column]
    n11 = dist_nodes[row + 1][column + 1]
    values = [interpolate(n00[i], n01[i], n10[i], n11[i], fy, fz) for i in range(3)]
    distance = (values[0] + (1 << 17)) >> 18
    gy = (values[1] + (1 << 13)) >> 14
    gz = (values[2] + (1 << 13)) >> 14

    lever = (gz * ry - gy * rz + (1 << 12)) >> 13
    return {
        "inside": inside,
        "ry": ry,
        "rz": rz,
        "distance": distance,
        "jacobian": (gy, gz, saturate(lever, 12)),
        "residual": saturate(distance, 12),
    }


def accumulate(operands):
    """Normal matrix (a00, a01, a02, a11, a12, a22) and right side (b0, b1, b2)."""
    matrix = [0] * 6
    right = [0] * 3
    pairs = ((0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2))
    for jacobian, residual in operands:
        for index, (i, j) in enumerate(pairs):
            matrix[index] += jacobian[i] * jacobian[j]
        for i in range(3):
            right[i] += jacobian[i] * residual
    return matrix, right


def solve(matrix, right, pivot_min):
    """Return (singular, steps); steps are subtracted from (ty, tz, theta)."""
    shift_a = fit_shift(matrix, 16)
    shift_b = fit_shift(right, 16)
    a00, a01, a02, a11, a12, a22 = [value >> shift_a for value in matrix]
    b0, b1, b2 = [value >> shift_b for value in right]
    pivot = max(1, (pivot_min & 0xFFFF) >> shift_a)

    cofactors = [
        a11 * a22 - a12 * a12,
        a02 * a12 - a01 * a22,
        a01 * a12 - a02 * a11,
        a00 * a22 - a02 * a02,
        a01 * a02 - a00 * a12,
        a00 * a11 - a01 * a01,
    ]
    c22_full = cofactors[5]
    shift_c = fit_shift(cofactors, 16)
    c00, c01, c02, c11, c12, c22 = [value >> shift_c for value in cofactors]

    determinant = a00 * c00 + a01 * c01 + a02 * c02
    numerators = (
        c00 * b0 + c01 * b1 + c02 * b2,
        c01 * b0 + c11 * b1 + c12 * b2,
        c02 * b0 + c12 * b1 + c22 * b2,
    )

    singular = (a00 < pivot or c22_full < pivot * a00
                or determinant < pivot * c22 or determinant <= 0)
    if singular:
        return True, (0, 0, 0)

    divisor, divisor_length = normalize(determinant)
    steps = []
    for index, numerator in enumerate(numerators):
        if numerator == 0:
            steps.append(0)
            continue
        mantissa, length = normalize(abs(numerator))
        if index == 2:
            mantissa = (mantissa * FOUR_OVER_PI) >> 15
        quotient = (mantissa << 16) // divisor
        shift = length - divisor_length + shift_b - shift_a - 6
        if shift >= 0:
            magnitude = STEP_MAX
        else:
            magnitude = min(STEP_MAX, (quotient + (1 << (-shift - 1))) >> -shift)
        steps.append(-magnitude if numerator < 0 else magnitude)
    return False, tuple(steps)


def point_word(k, o_star, valid, distance):
    arc = (o_star + k) % ARC_SAMPLES
    if not valid:
        return arc << 23
    return (arc << 23) | (1 << 22) | (distance & 0xFFFF)


def refine(points, n_valid, o_star, theta0, seq, flags, settings, dist_nodes):
    """Run one refine and return its record.

    points: 256 (y, z) pairs of the profile buffer, signed 1/64 mm.
    flags: refine_flags (bits 0-3); bit 3 (few points) skips the fit.
    settings: dict with nominal_ty, nominal_tz, pivot_min, dist_origin_y, dist_origin_z.
    dist_nodes: dist_nodes[r][c] = (distance, gy, gz), signed.
    Returns a dict with 'words' (259 record words), 'ty', 'tz', 'theta', 'flags', 'distances',
    'valid' and 'trace' (the pose before every pass and each solve's result).
    """
    points = [(to_signed(y, 16), to_signed(z, 16)) for y, z in points]
    origin = (to_signed(settings["dist_origin_y"], 16), to_signed(settings["dist_origin_z"], 16))
    ty = to_signed(settings["nominal_ty"], 16)
    tz = to_signed(settings["nominal_tz"], 16)
    flags &= 0x0F
    few_points = (flags >> FLAG_FEW_POINTS) & 1
    trace = []

    distances = [0] * TARGETS
    valid = [False] * TARGETS
    if few_points:
        theta = 0
    else:
        theta = theta0 & 0xFFFF
        inside_last = [False] * TARGETS
        for iteration in range(ITERATIONS):
            cos, sin = sincos(theta)
            pose = (cos, sin, ty, tz)
            operands = []
            for k in range(TARGETS):
                result = evaluate(points[k], pose, origin, dist_nodes)
                inside_last[k] = result["inside"]
                if k < n_valid and result["inside"]:
                    operands.append((result["jacobian"], result["residual"]))
            matrix, right = accumulate(operands)
            singular, steps = solve(matrix, right, settings["pivot_min"])
            trace.append({"theta": theta, "ty": ty, "tz": tz, "matrix": matrix, "right": right,
                          "singular": singular, "steps": steps})
            if singular:
                flags |= 1 << FLAG_SINGULAR
            else:
                ty = saturate(ty - steps[0], 16)
                tz = saturate(tz - steps[1], 16)
                theta = (theta - steps[2]) & 0xFFFF

        # Final pass: validity comes from the fifth pass, the distance from the final pose
        cos, sin = sincos(theta)
        pose = (cos, sin, ty, tz)
        for k in range(TARGETS):
            valid[k] = k < n_valid and inside_last[k]
            if valid[k]:
                distances[k] = evaluate(points[k], pose, origin, dist_nodes)["distance"]
            elif k < n_valid:
                flags |= 1 << FLAG_OFF_GRID

    header = ((RECORD_TAG << 30) | ((seq & 0x3F) << 24) | (flags << 18)
              | ((n_valid & 0x1FF) << 9) | (o_star & 0x1FF))
    words = [header]
    for k in range(TARGETS):
        words.append(point_word(k, o_star, valid[k], distances[k]))
    words.append(((ty & 0xFFFF) << 16) | (tz & 0xFFFF))
    words.append(((theta & 0xFFFF) << 16) | sum(valid))
    return {
        "words": words,
        "ty": ty,
        "tz": tz,
        "theta": to_signed(theta, 16),
        "flags": flags,
        "distances": distances,
        "valid": valid,
        "trace": trace,
    }


def last_word_edge(few_points):
    """Edge at which the wear output takes the last record word, with rec_ready held high."""
    if few_points:
        return RECORD_WORDS + 1
    last_issue = FIRST_ISSUE + ITERATIONS * ITERATION_CYCLES + TARGETS - 1
    return last_issue + WORD_LATENCY + 3


def decode_node(word):
    """Split a distance-grid word into (distance, gy, gz)."""
    return (to_signed(word >> 16, 16), to_signed(word >> 8, 8), to_signed(word, 8))
