"""Self-test of the Gauss-Newton refiner model on a synthetic rail head."""

import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gn_refiner as gn

UNIT = 64.0
PITCH_MM = 8.0

# Rail head: rounded rectangle, 72 mm wide and 80 mm tall, 13 mm corner radius
HEAD_CENTER_MM = (0.0, 0.0)
HEAD_HALF_MM = (36.0, 40.0)
HEAD_RADIUS_MM = 13.0
ORIGIN_MM = (-124.0, -104.0)


def head_distance(y, z):
    """Signed distance in mm from the head outline, negative inside."""
    qy = abs(y - HEAD_CENTER_MM[0]) - HEAD_HALF_MM[0] + HEAD_RADIUS_MM
    qz = abs(z - HEAD_CENTER_MM[1]) - HEAD_HALF_MM[1] + HEAD_RADIUS_MM
    outside = math.hypot(max(qy, 0.0), max(qz, 0.0))
    return outside + min(max(qy, qz), 0.0) - HEAD_RADIUS_MM


def head_gradient(y, z):
    step = 0.01
    gy = (head_distance(y + step, z) - head_distance(y - step, z)) / (2 * step)
    gz = (head_distance(y, z + step) - head_distance(y, z - step)) / (2 * step)
    return gy, gz


def build_grid(origin_mm):
    nodes = []
    for row in range(gn.GRID_NODES):
        line = []
        for column in range(gn.GRID_NODES):
            y = origin_mm[0] + column * PITCH_MM
            z = origin_mm[1] + row * PITCH_MM
            gy, gz = head_gradient(y, z)
            line.append((gn.saturate(round(head_distance(y, z) * UNIT), 16),
                         gn.saturate(round(gy * 64), 8),
                         gn.saturate(round(gz * 64), 8)))
        nodes.append(line)
    return nodes


def outline(count):
    """Points along the left side, the top and the right side of the head, in order."""
    cy, cz = HEAD_CENTER_MM
    hy, hz = HEAD_HALF_MM
    radius = HEAD_RADIUS_MM
    side = 26.0
    straight_y = 2 * (hy - radius)
    arc = math.pi / 2 * radius
    total = 2 * side + 2 * arc + straight_y
    points = []
    for k in range(count):
        s = total * k / (count - 1)
        if s < side:
            points.append((cy - hy, cz + hz - radius - side + s))
            continue
        s -= side
        if s < arc:
            angle = math.pi - s / radius
            points.append((cy - hy + radius + radius * math.cos(angle),
                           cz + hz - radius + radius * math.sin(angle)))
            continue
        s -= arc
        if s < straight_y:
            points.append((cy - hy + radius + s, cz + hz))
            continue
        s -= straight_y
        if s < arc:
            angle = math.pi / 2 - s / radius
            points.append((cy + hy - radius + radius * math.cos(angle),
                           cz + hz - radius + radius * math.sin(angle)))
            continue
        s -= arc
        points.append((cy + hy, cz + hz - radius - s))
    return points


def measure(design_points, theta_deg, ty_mm, tz_mm):
    """Move design points by the inverse pose, so that the fit should return the pose."""
    angle = math.radians(theta_deg)
    measured = []
    for y, z in design_points:
        dy, dz = y - ty_mm, z - tz_mm
        my = math.cos(angle) * dy + math.sin(angle) * dz
        mz = -math.sin(angle) * dy + math.cos(angle) * dz
        measured.append((round(my * UNIT), round(mz * UNIT)))
    return measured


def settings(origin_mm=ORIGIN_MM, pivot_min=16):
    return {
        "nominal_ty": 0,
        "nominal_tz": 0,
        "pivot_min": pivot_min,
        "dist_origin_y": round(origin_mm[0] * UNIT) & 0xFFFF,
        "dist_origin_z": round(origin_mm[1] * UNIT) & 0xFFFF,
    }


def pose_error(result, theta_deg, ty_mm, tz_mm):
    theta_error = result["theta"] * 360.0 / 65536 - theta_deg
    return (theta_error, result["ty"] / UNIT - ty_mm, result["tz"] / UNIT - tz_mm)


# The grid is bilinear at 8 mm, so the 13 mm corners read up to about 0.5 mm off the true
# outline and the fit settles on a pose a little off the true one.
def check_fit(name, grid, theta_deg, ty_mm, tz_mm, n_valid=256, theta0=0):
    points = measure(outline(n_valid), theta_deg, ty_mm, tz_mm)
    points += [(0, 0)] * (gn.TARGETS - len(points))
    result = gn.refine(points, n_valid, 17, theta0, 5, 0, settings(), grid)
    theta_error, ty_error, tz_error = pose_error(result, theta_deg, ty_mm, tz_mm)
    worst = max(abs(gn.to_signed(result["distances"][k], 16)) for k in range(n_valid))
    print(f"  {name}: theta {theta_deg:+.2f} deg, t ({ty_mm:+.1f}, {tz_mm:+.1f}) mm -> "
          f"error {theta_error:+.4f} deg, ({ty_error:+.3f}, {tz_error:+.3f}) mm, "
          f"largest distance {worst / UNIT:.3f} mm, flags {result['flags']:#04x}")
    assert abs(theta_error) < 0.1, name
    assert abs(ty_error) < 0.3 and abs(tz_error) < 0.3, name
    assert worst < 1.0 * UNIT, name
    assert result["flags"] == 0, name
    assert result["words"][-1] & 0xFFFF == n_valid, name
    return result


def check_record_layout(result, n_valid, o_star, seq):
    words = result["words"]
    assert len(words) == 1 + gn.TARGETS + 2
    assert words[0] >> 30 == gn.RECORD_TAG
    assert (words[0] >> 24) & 0x3F == seq
    assert (words[0] >> 9) & 0x1FF == n_valid
    assert words[0] & 0x1FF == o_star
    for k in range(gn.TARGETS):
        word = words[1 + k]
        assert word >> 23 == (o_star + k) % gn.ARC_SAMPLES
        assert (word >> 16) & 0x3F == 0
        if not (word >> 22) & 1:
            assert word & 0xFFFF == 0


def main():
    print("building distance grid of the rail head")
    grid = build_grid(ORIGIN_MM)

    print("checking sine and cosine")
    worst = 0.0
    for angle in range(0, 65536, 5):
        cos, sin = gn.sincos(angle)
        radians = angle * 2 * math.pi / 65536
        worst = max(worst, abs(cos - 16384 * math.cos(radians)), abs(sin - 16384 * math.sin(radians)))
    print(f"  largest error {worst:.2f} LSB")
    assert worst < 1.5

    print("checking pose recovery")
    check_fit("centred", grid, 0.0, 0.0, 0.0)
    for theta_deg, ty_mm, tz_mm in ((3.0, 10.0, -8.0), (-3.0, -10.0, 10.0), (2.0, 7.0, 9.0),
                                    (-1.5, 10.0, 10.0), (3.0, -10.0, -10.0)):
        check_fit("offset", grid, theta_deg, ty_mm, tz_mm)
    result = check_fit("start from search angle", grid, 2.8, 6.0, -4.0, theta0=round(2.5 / 360 * 65536))
    check_record_layout(result, 256, 17, 5)
    result = check_fit("partial profile", grid, -2.0, 5.0, 5.0, n_valid=150)
    check_record_layout(result, 150, 17, 5)

    print("checking few points")
    points = [(0, 0)] * gn.TARGETS
    nominal = dict(settings(), nominal_ty=0x0123, nominal_tz=0xFF00)
    result = gn.refine(points, 2, 500, 1234, 63, 0b1001, nominal, grid)
    check_record_layout(result, 2, 500, 63)
    assert result["words"][0] == 0xBF000000 | (0b1001 << 18) | (2 << 9) | 500
    assert result["words"][257] == 0x0123FF00
    assert result["words"][258] == 0
    assert not any(result["valid"])

    print("checking singular system (every point outside the grid)")
    far = [(-30000, -30000)] * gn.TARGETS
    result = gn.refine(far, 256, 0, 0, 1, 0, settings(), grid)
    assert result["flags"] == (1 << gn.FLAG_SINGULAR) | (1 << gn.FLAG_OFF_GRID)
    assert result["ty"] == 0 and result["tz"] == 0 and result["theta"] == 0
    assert result["words"][258] == 0

    print("checking off-grid targets")
    points = measure(outline(256), 1.0, 2.0, 2.0)
    shifted = (ORIGIN_MM[0] + 100.0, ORIGIN_MM[1])
    result = gn.refine(points, 256, 0, 0, 2, 0, settings(shifted), build_grid(shifted))
    count = result["words"][258] & 0xFFFF
    print(f"  {count} of 256 targets valid, flags {result['flags']:#04x}")
    assert result["flags"] & (1 << gn.FLAG_OFF_GRID)
    assert 0 < count < 256

    print("checking the record schedule")
    print(f"  last word handed over at edge {gn.last_word_edge(0)}, "
          f"with few points at edge {gn.last_word_edge(1)}")
    assert gn.last_word_edge(0) == 1998
    assert gn.last_word_edge(1) == 1 + gn.RECORD_WORDS

    print("gn_refiner model: all checks passed")


if __name__ == "__main__":
    main()
