"""Correlation search reference model."""

TARGETS = 256
SIGNATURE_LEN = 512
PASSES = 8


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def divide_toward_zero(dividend, divisor):
    quotient = abs(dividend) // divisor
    if dividend < 0:
        quotient = -quotient
    return quotient


def lane_sums(buffer_angle_curv, n_valid, signature, offset):
    """Return (curvature sum, angle-difference sum) for one offset."""
    curvature_sum = 0
    angle_sum = 0
    for k in range(min(n_valid, TARGETS)):
        angle, curvature = buffer_angle_curv[k]
        sig_angle, sig_curvature = signature[(offset + k) % SIGNATURE_LEN]
        curvature_sum += to_signed(curvature, 8) * to_signed(sig_curvature, 8)
        angle_sum += to_signed(sig_angle - angle, 16)
    return curvature_sum, angle_sum


def search(buffer_angle_curv, n_valid, signature, search_base, n_min, lanes):
    """Return (o_star, theta0, few_points).

    buffer_angle_curv holds 256 (angle, curvature) pairs and signature 512 pairs. Angles are
    16-bit binary angles and curvatures 8-bit, each as a signed or unsigned int. theta0 is
    returned as a signed 16-bit int.
    """
    search_base &= SIGNATURE_LEN - 1
    effective_min = max(n_min, 3)
    if n_valid < effective_min:
        return search_base, 0, 1

    best = None
    for index in range(PASSES * lanes):
        offset = (search_base + index) % SIGNATURE_LEN
        curvature_sum, angle_sum = lane_sums(buffer_angle_curv, n_valid, signature, offset)

        # Keep the first of equal sums, which is the lowest offset from the base
        if best is None or curvature_sum > best[0]:
            best = (curvature_sum, angle_sum, offset)

    theta0 = divide_toward_zero(best[1], n_valid)
    return best[2], to_signed(theta0, 16), 0


def done_cycle(n_valid, n_min, lanes):
    """Cycle, counted from the search_start cycle as 0, in which search_done is high.

    This holds for a start that finds the window primed.
    """
    if n_valid < max(n_min, 3):
        return 1
    return lanes + 2084


def lanes_enable_cycles():
    """First and last cycle, from a primed search_start as 0, in which lanes_enable is high."""
    first = 6
    return first, first + PASSES * TARGETS + 1
