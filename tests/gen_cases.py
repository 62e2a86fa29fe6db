#!/usr/bin/env python3
# Test case generator

import argparse
import collections
import functools
import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import cal_mapper, resampler, rpe_model

CASES_DIR = os.path.join(ROOT, "tests", "cases")
COMMAND = " ".join(["python3", "tests/gen_cases.py"] + sys.argv[1:])

UNIT = 64.0
COLUMNS = 2048
NODES = 32
NODE_SPACING = 2048.0 / 31.0
DIST_PITCH = 8.0

# Rail head outline, right (gauge) half from the crown top. Plausible dimensions chosen for these
# tests, not taken from any rail standard.
CROWN_RADIUS = 300.0
CROWN_TURN = 2.0
SHOULDER_RADIUS = 80.0
SHOULDER_TURN = 11.0
GAUGE_RADIUS = 13.0
FLANK_SLOPE = 1.0 / 20.0
FLANK_LENGTH = 22.0
LOWER_RADIUS = 5.0
UNDERSIDE_SLOPE = 1.0 / 4.0
UNDERSIDE_LENGTH = 12.0
FILLET_RADIUS = 15.0
WEB_LENGTH = 300.0

# Camera over the gauge side, looking down at 35 degrees
VIEW_ANGLE = math.radians(35.0)
HALF_WIDTH = 36.0
HALF_DEPTH = 40.0
PERSPECTIVE = -0.12
DISTORTION = 0.02
SKEW = 0.004

# Distance grid origin (mm), with the head in the upper part of the grid
DIST_ORIGIN_MM = (-124.0, -232.0)

OUTLINE_STEP = 0.02


def turtle(start, heading, pieces, step=OUTLINE_STEP):
    points = [np.array(start, dtype=float)]
    position = np.array(start, dtype=float)
    for piece in pieces:
        if piece[0] == "line":
            length = piece[1]
            count = max(1, int(math.ceil(length / step)))
            direction = np.array([math.cos(heading), math.sin(heading)])
            for i in range(1, count + 1):
                points.append(position + direction * length * i / count)
            position = points[-1].copy()
        else:
            radius, turn = piece[1], piece[2]
            count = max(1, int(math.ceil(abs(turn) * radius / step)))
            sign = 1.0 if turn > 0 else -1.0
            center = position + sign * radius * np.array([-math.sin(heading), math.cos(heading)])
            start_angle = heading - sign * math.pi / 2
            for i in range(1, count + 1):
                angle = start_angle + turn * i / count
                points.append(center + radius * np.array([math.cos(angle), math.sin(angle)]))
            position = points[-1].copy()
            heading += turn
    return np.array(points), heading


def half_outline():
    flank_heading = -math.pi / 2 + math.atan(FLANK_SLOPE)
    underside_heading = -math.pi + math.atan(UNDERSIDE_SLOPE)
    crown = math.radians(CROWN_TURN)
    shoulder = math.radians(SHOULDER_TURN)
    gauge = flank_heading - (-crown - shoulder)
    pieces = [
        ("arc", CROWN_RADIUS, -crown),
        ("arc", SHOULDER_RADIUS, -shoulder),
        ("arc", GAUGE_RADIUS, gauge),
        ("line", FLANK_LENGTH),
        ("arc", LOWER_RADIUS, underside_heading - flank_heading),
        ("line", UNDERSIDE_LENGTH),
        ("arc", FILLET_RADIUS, -math.pi / 2 - underside_heading),
        ("line", WEB_LENGTH),
    ]
    points, _ = turtle((0.0, 0.0), 0.0, pieces)
    return points


@functools.cache
def design_outline():
    right = half_outline()
    left = right[::-1] * np.array([-1.0, 1.0])
    outline = np.vstack([left[:-1], right])
    outline.flags.writeable = False
    return outline


def arc_lengths(points):
    steps = np.hypot(*np.diff(points, axis=0).T)
    return np.concatenate([[0.0], np.cumsum(steps)])


def outward_normals(points):
    tangent = np.gradient(points, axis=0)
    tangent /= np.hypot(tangent[:, 0], tangent[:, 1])[:, None]
    return np.stack([-tangent[:, 1], tangent[:, 0]], axis=1)


# Head wear

WEAR_PATCHES = (
    # (centre y mm, half width mm, depth mm): running surface and gauge corner
    (6.0, 12.0, 0.6),
    (31.0, 6.0, 1.5),
)


def wear_depth(points, patches, scale=1.0):
    depth = np.zeros(len(points))
    upper = points[:, 1] > -16.0
    for centre, half_width, peak in patches:
        offset = np.abs(points[:, 0] - centre) / half_width
        bump = np.where(offset < 1.0, 0.5 * (1.0 + np.cos(np.pi * np.minimum(offset, 1.0))), 0.0)
        depth = np.maximum(depth, peak * scale * bump * upper)
    return depth


def worn_outline(outline, scale=1.0):
    depth = wear_depth(outline, WEAR_PATCHES, scale)
    return outline - outward_normals(outline) * depth[:, None], depth


# Sensor to world mapping

COLUMN_AXIS = np.array([math.cos(VIEW_ANGLE), -math.sin(VIEW_ANGLE)])
ROW_AXIS = np.array([-math.sin(VIEW_ANGLE), -math.cos(VIEW_ANGLE)])


def sensor_to_world(column, row):
    a = (np.asarray(column, dtype=float) - 1024.0) / 1024.0
    b = (np.asarray(row, dtype=float) - 1024.0) / 1024.0
    radius2 = a * a + b * b
    a2 = a * (1.0 + DISTORTION * radius2) + SKEW * b
    b2 = b * (1.0 + DISTORTION * radius2)
    scale = 1.0 + PERSPECTIVE * b2
    along = HALF_WIDTH * a2 / scale
    depth = HALF_DEPTH * b2 / scale
    y = along * COLUMN_AXIS[0] + depth * ROW_AXIS[0]
    z = along * COLUMN_AXIS[1] + depth * ROW_AXIS[1]
    return y, z


def world_to_sensor(y, z):
    y = np.asarray(y, dtype=float)
    z = np.asarray(z, dtype=float)
    along = y * COLUMN_AXIS[0] + z * COLUMN_AXIS[1]
    depth = y * ROW_AXIS[0] + z * ROW_AXIS[1]
    b2 = depth / (HALF_DEPTH - PERSPECTIVE * depth)
    a2 = along * (1.0 + PERSPECTIVE * b2) / HALF_WIDTH

    # Undo the distortion by fixed-point iteration
    a, b = a2.copy(), b2.copy()
    for _ in range(30):
        radius2 = a * a + b * b
        b = b2 / (1.0 + DISTORTION * radius2)
        a = (a2 - SKEW * b) / (1.0 + DISTORTION * radius2)
    return a * 1024.0 + 1024.0, b * 1024.0 + 1024.0


# Stripe points

def rotation(theta):
    c, s = math.cos(theta), math.sin(theta)
    return np.array([[c, -s], [s, c]])


def measured_outline(design_points, pose):
    theta, ty, tz = pose
    return (design_points - np.array([ty, tz])) @ rotation(theta)


def first_hits(world_points):
    columns, rows = world_to_sensor(world_points[:, 0], world_points[:, 1])
    u0, u1 = columns[:-1], columns[1:]
    low = np.maximum(np.ceil(np.minimum(u0, u1)), 0).astype(int)
    high = np.minimum(np.floor(np.maximum(u0, u1)), COLUMNS - 1).astype(int)
    counts = np.where((high >= low) & (u0 != u1), high - low + 1, 0)

    # Expand every segment into the columns it crosses and keep the row nearest the camera
    segment = np.repeat(np.arange(len(u0)), counts)
    step = np.arange(counts.sum()) - np.repeat(np.cumsum(counts) - counts, counts)
    column = low[segment] + step
    fraction = (column - u0[segment]) / (u1[segment] - u0[segment])
    row = rows[:-1][segment] + fraction * (rows[1:][segment] - rows[:-1][segment])
    hits = np.full(COLUMNS, np.inf)
    np.minimum.at(hits, column, row)
    return hits


def profile_points(pose, wear_scale, rng):
    outline = design_outline()
    head = outline[outline[:, 1] > -60.0]
    worn, _ = worn_outline(head, wear_scale)
    hits = first_hits(measured_outline(worn, pose))

    points = []
    for column in range(COLUMNS):
        row = hits[column]
        if np.isfinite(row) and 0.0 <= row < COLUMNS:
            row_fixed = int(round((row + rng.normal(0.0, 0.05)) * 32.0))
            intensity = int(rng.integers(140, 231))
        else:
            row_fixed = int(rng.integers(0, 1 << 16))
            intensity = int(rng.integers(0, 9))
        points.append((column, min(max(row_fixed, 0), 0xFFFF), intensity))
    return points


# Tables

def to_units(value):
    return int(round(value * UNIT))


def calibration_nodes():
    nodes = []
    for r in range(NODES):
        row = []
        for c in range(NODES):
            y, z = sensor_to_world(c * NODE_SPACING, r * NODE_SPACING)
            row.append((to_units(float(y)), to_units(float(z))))
        nodes.append(row)
    return nodes


def closed_outline():
    outline = design_outline()
    return np.vstack([outline, outline[:1]])


def signed_distance(query, polygon):
    start = polygon[:-1]
    edge = polygon[1:] - start
    length2 = np.maximum((edge ** 2).sum(axis=1), 1e-12)
    distances = np.empty(len(query))
    gradients = np.empty((len(query), 2))
    for i, point in enumerate(query):
        fraction = np.clip(((point - start) * edge).sum(axis=1) / length2, 0.0, 1.0)
        nearest = start + edge * fraction[:, None]
        gap = np.hypot(*(point - nearest).T)
        j = int(np.argmin(gap))

        # Count crossings of a ray towards +y for the inside test
        y0, z0 = start[:, 0], start[:, 1]
        y1, z1 = polygon[1:, 0], polygon[1:, 1]
        spans = (z0 > point[1]) != (z1 > point[1])
        crossing_y = y0 + (point[1] - z0) * (y1 - y0) / np.where(z1 != z0, z1 - z0, 1.0)
        inside = np.count_nonzero(spans & (crossing_y > point[0])) % 2 == 1

        direction = point - nearest[j]
        norm = math.hypot(*direction)
        if norm < 1e-9:
            tangent = edge[j] / math.sqrt(length2[j])
            direction = np.array([-tangent[1], tangent[0]])
        else:
            direction = direction / norm
        distances[i] = -gap[j] if inside else gap[j]
        gradients[i] = -direction if inside else direction
    return distances, gradients


def distance_nodes(origin_mm=DIST_ORIGIN_MM):
    polygon = closed_outline()[::5]
    query = np.array([(origin_mm[0] + DIST_PITCH * c, origin_mm[1] + DIST_PITCH * r)
                      for r in range(NODES) for c in range(NODES)])
    distances, gradients = signed_distance(query, polygon)
    nodes = []
    for r in range(NODES):
        row = []
        for c in range(NODES):
            i = r * NODES + c
            distance = max(-32768, min(32767, to_units(distances[i])))
            gy = max(-128, min(127, int(round(gradients[i][0] * 64.0))))
            gz = max(-128, min(127, int(round(gradients[i][1] * 64.0))))
            row.append((distance, gy, gz))
        nodes.append(row)
    return nodes


# Case settings

SPACING = 25
NOMINAL_MM = (7.0, -17.0)
LANES = 4
WINDOW_CENTRE = 72
NOMINAL_SAMPLE = 60
CADENCE = 2250
FINE_SPACING = 6
COARSE_SPACING = 2048
LENGTH_GAP = 3
CHORD_GAPS = (9, 14, 21, 30)
EDGE_NOMINAL_MM = (18.0, -36.0)
CROWN_HALF_WIDTH = 12.0

# Steep profiles against the segment FIFO
STRAY_COLUMN = 50
STRAY_ROWS = -900
JUMP_SPACINGS = 40
JUMP_COLUMNS = (600, 1099)
LIMIT_JUMP = 64
BURST_COLUMN = 1000
BURST_ROW = 300

# Second distance grid, moved so that the head lies in its lower left corner
LOW_ORIGIN_MM = (-40.0, -60.0)
LOW_NOMINAL_MM = (30.0, -20.0)
LOW_TABLE_FILE = "dist_low.hex"


def base_settings(lanes=LANES):
    return rpe_model.Settings(
        threshold=16,
        spacing=SPACING,
        n_min=16,
        nominal_ty=to_units(NOMINAL_MM[0]),
        nominal_tz=to_units(NOMINAL_MM[1]),
        search_base=search_base(lanes),
        pivot_min=16,
        dist_origin_y=to_units(DIST_ORIGIN_MM[0]),
        dist_origin_z=to_units(DIST_ORIGIN_MM[1]),
    )


def search_base(lanes):
    return WINDOW_CENTRE - 4 * lanes


def nominal_pose(theta_degrees=0.0, dy=0.0, dz=0.0):
    return (math.radians(theta_degrees), NOMINAL_MM[0] + dy, NOMINAL_MM[1] + dz)


def signature_origin():
    """Design arc length (mm) of signature sample 0."""
    outline = design_outline()
    arcs = arc_lengths(outline)
    first = first_point_design(nominal_pose(), 1.0)
    return arcs[nearest_index(outline, first)] - NOMINAL_SAMPLE * SPACING / UNIT


def nearest_index(outline, point):
    return int(np.argmin(np.hypot(*(outline - point).T)))


def first_point_design(pose, wear_scale):
    rng = np.random.default_rng(0)
    points = profile_points(pose, wear_scale, rng)
    for column, row, intensity in points:
        if intensity >= 16:
            y, z = sensor_to_world(column, row / 32.0)
            p = np.array([float(y), float(z)])
            return rotation(pose[0]) @ p + np.array(pose[1:])
    return None


# Cases

# Expected overrun flag of a profile, whether every target is written, and the segment FIFO's peak
Fill = collections.namedtuple("Fill", "overrun whole peak", defaults=(None, None))


class Case:
    def __init__(self, name, purpose, settings):
        self.name = name
        self.purpose = purpose
        self.settings = settings
        self.points = []
        self.truths = []
        self.distance = None
        self.distance_file = None
        self.fill_checks = {}

    def send(self, points, start):
        for offset, (column, row, intensity) in enumerate(points):
            self.points.append((start + offset, column, row, intensity))
        return start + len(points) - 1


def true_sample(pose, wear_scale, origin):
    outline = design_outline()
    first = first_point_design(pose, wear_scale)
    arcs = arc_lengths(outline)
    return (arcs[nearest_index(outline, first)] - origin) / (SPACING / UNIT)


def random_pose(rng, origin, limit_degrees=3.0, limit_mm=8.0):
    # Keep o* inside the narrowest search window with a margin of four samples
    low = WINDOW_CENTRE - 16 + 4
    high = WINDOW_CENTRE + 16 - 4
    while True:
        pose = nominal_pose(rng.uniform(-limit_degrees, limit_degrees),
                            rng.uniform(-limit_mm, limit_mm), rng.uniform(-limit_mm, limit_mm))
        wear_scale = rng.uniform(0.5, 1.5)
        sample = true_sample(pose, wear_scale, origin)
        if low <= sample <= high:
            return pose, wear_scale, sample


def profile_case(case, rng, origin, pose, wear_scale, start, edit=None):
    points = profile_points(pose, wear_scale, rng)
    if edit:
        points = edit(points)
    sample = true_sample(pose, wear_scale, origin)
    case.truths.append({"pose": pose, "wear": wear_scale, "sample": sample})
    return case.send(points, start)


def dark(points, first, last):
    return [(c, r, 3 if first <= c <= last else i) for c, r, i in points]


def bright_only(points, columns):
    return [(c, r, i if c in columns else 3) for c, r, i in points]


def crown_only(points, pose, half_width=CROWN_HALF_WIDTH):
    # Darken every column whose point lies off the crown in the design frame
    theta, ty, tz = pose
    kept = []
    for c, r, i in points:
        y, z = sensor_to_world(c, r / 32.0)
        design_y = (rotation(theta) @ np.array([float(y), float(z)]))[0] + ty
        kept.append((c, r, i if abs(design_y) < half_width else 3))
    return kept


# Steep profiles

def segment(nodes, start, end):
    """Length in 1/256 mm of the segment between two sensor points, as the resampler measures it."""
    y0, z0 = cal_mapper.map_point(nodes, start[0], start[1])
    y1, z1 = cal_mapper.map_point(nodes, end[0], end[1])
    return resampler.segment_length(y1 - y0, z1 - z0)


def row_at_length(nodes, start, column, low, length):
    """Row of a column, from low upwards, whose point lies nearest to length from start."""
    high = 0xFFFF
    if not segment(nodes, start, (column, low)) <= length <= segment(nodes, start, (column, high)):
        raise SystemExit("no row of column %d lies %d units from column %d"
                         % (column, length, start[0]))
    while high - low > 1:
        middle = (low + high) // 2
        if segment(nodes, start, (column, middle)) < length:
            low = middle
        else:
            high = middle
    return min((low, high), key=lambda row: abs(segment(nodes, start, (column, row)) - length))


def shifted_section(points, nodes, first, last, spacings):
    """Shift columns first to last so that the stripe jumps by the given spacings at both ends."""
    if any(points[c][2] < 16 for c in (first - 1, first, last, last + 1)):
        raise SystemExit("shifted columns %d to %d do not start and end on the rail" % (first, last))
    length = spacings * 4 * SPACING
    rise = row_at_length(nodes, points[first - 1][:2], first, points[first][1], length)
    fall = row_at_length(nodes, points[last + 1][:2], last, points[last][1], length)
    rise -= points[first][1]
    fall -= points[last][1]

    # Blend the two offsets across the section so that each end meets its own jump
    shifted = list(points)
    for c in range(first, last + 1):
        offset = rise + (fall - rise) * (c - first) // (last - first)
        shifted[c] = (c, min(points[c][1] + offset, 0xFFFF), points[c][2])
    return shifted


def stray(points, column, rows):
    return [(c, min(max(r + rows * 32, 0), 0xFFFF) if c == column else r, i) for c, r, i in points]


def burst_profile(nodes, jump, gap):
    """Dark columns around a burst: one bright point, a jump of the given targets in the next column,
    a target in each of the next FIFO_DEPTH columns, and one more bright column gap columns after
    the jump."""
    pitch = 4 * SPACING
    row = BURST_ROW * 32
    points = [(c, row, 3) for c in range(COLUMNS)]
    points[BURST_COLUMN] = (BURST_COLUMN, row, 200)
    previous = (BURST_COLUMN, row)

    # Aim each point at the middle between two targets so that rounding cannot move a target
    arc = 0
    for n in range(resampler.FIFO_DEPTH + 1):
        column = BURST_COLUMN + 1 + n
        wanted = jump + n
        length = round((wanted - 0.5) * pitch) - arc
        row = row_at_length(nodes, previous, column, previous[1], length)
        arc += segment(nodes, previous, (column, row))
        if -(-arc // pitch) != wanted:
            raise SystemExit("burst column %d does not end at target %d" % (column, wanted))
        points[column] = (column, row, 200)
        previous = (column, row)

    # Take the last target column level with the burst, across the dark columns
    column = BURST_COLUMN + 1 + gap
    points[column] = (column, previous[1], 200)
    return points


def build_cases(origin, lanes):
    rng = np.random.default_rng(20261225)
    nodes = calibration_nodes()
    cases = []

    # Workload at the line cadence
    case = Case("workload",
                "ten profiles at the 2,250-cycle cadence, random pose and wear",
                base_settings(lanes))
    for n in range(10):
        pose, wear_scale, _ = random_pose(rng, origin)
        profile_case(case, rng, origin, pose, wear_scale, n * CADENCE)
    cases.append(case)

    # Profile boundaries
    case = Case("missing_2047",
                "column 2047 lost, then a full profile",
                base_settings(lanes))
    profile_case(case, rng, origin, nominal_pose(1.0, 2.0, -1.0), 1.0, 0, lambda p: p[:-1])
    profile_case(case, rng, origin, nominal_pose(-1.0, -2.0, 1.0), 1.0, CADENCE)
    cases.append(case)

    case = Case("missing_0",
                "full profile, one without column 0 (never opens), full profile",
                base_settings(lanes))
    profile_case(case, rng, origin, nominal_pose(0.5, 1.0, 2.0), 1.0, 0)
    profile_case(case, rng, origin, nominal_pose(-0.5, 1.0, 2.0), 1.0, CADENCE + 1, lambda p: p[1:])
    profile_case(case, rng, origin, nominal_pose(1.5, -1.0, 2.0), 1.0, 2 * CADENCE)
    cases.append(case)

    case = Case("duplicate",
                "column 1000 sent twice, then a full profile",
                base_settings(lanes))
    profile_case(case, rng, origin, nominal_pose(2.0, 0.0, -3.0), 1.2, 0,
                 lambda p: p[:1001] + p[1000:])
    profile_case(case, rng, origin, nominal_pose(-2.0, 0.0, 3.0), 0.8, CADENCE)
    cases.append(case)

    # Long segments
    # The rail leaves the sensor before column 2047 at this pose, so column 2047 is placed level with
    # column 1399 to end the profile on a long segment.
    case = Case("tail_overrun",
                "columns 1400-2046 dark and column 2047 bright, so the last segment spans many "
                "targets, and the next column 0 at once",
                base_settings(lanes))
    case.fill_checks = {0: Fill(overrun=0, whole=False), 1: Fill(overrun=0)}
    last = profile_case(case, rng, origin, nominal_pose(0.0, 3.0, -3.0), 1.0, 0,
                        lambda p: dark(p, 1400, 2046)[:-1] + [(2047, p[1399][1], 200)])
    last = profile_case(case, rng, origin, nominal_pose(1.0, -3.0, 3.0), 1.0, last + 1)
    profile_case(case, rng, origin, nominal_pose(-1.0, 0.0, 0.0), 1.0, last - 2047 + CADENCE)
    cases.append(case)

    case = Case("fifo_overrun",
                "column %d sees a stray reflection %d rows off the rail, so the two jumps hold far "
                "more targets than the segment FIFO absorbs" % (STRAY_COLUMN, abs(STRAY_ROWS)),
                base_settings(lanes))
    case.fill_checks = {0: Fill(overrun=1, peak=resampler.FIFO_DEPTH),
                        1: Fill(overrun=0, whole=True)}
    profile_case(case, rng, origin, nominal_pose(), 1.0, 0,
                 lambda p: stray(p, STRAY_COLUMN, STRAY_ROWS))
    profile_case(case, rng, origin, nominal_pose(0.5, 0.5, 0.5), 1.0, CADENCE)
    cases.append(case)

    # Profiles faster than the buffers rotate
    case = Case("burst",
                "six profiles of every third column, 700 cycles apart, then a full profile",
                base_settings(lanes))
    for n in range(6):
        profile_case(case, rng, origin, nominal_pose(0.5 * n - 1.0, 1.0, -1.0), 1.0, 700 * n,
                     lambda p: p[:-1:3] + p[-1:])
    profile_case(case, rng, origin, nominal_pose(), 1.0, 5 * 700 + CADENCE)
    cases.append(case)

    # Few valid points
    case = Case("few_points",
                "all dark, one bright point, two bright points, then a full profile",
                base_settings(lanes))
    pose = nominal_pose()
    profile_case(case, rng, origin, pose, 1.0, 0, lambda p: bright_only(p, ()))
    profile_case(case, rng, origin, pose, 1.0, CADENCE, lambda p: bright_only(p, (1024,)))
    profile_case(case, rng, origin, pose, 1.0, 2 * CADENCE, lambda p: bright_only(p, (1000, 1030)))
    profile_case(case, rng, origin, nominal_pose(-0.5, 1.0, -1.0), 1.0, 3 * CADENCE)
    cases.append(case)

    # Calibration grid edges
    case = Case("edges",
                "columns 0 and 2047 on the rail, rows near 0, two sweeps across the sensor",
                base_settings(lanes))
    profile_case(case, rng, origin, nominal_pose(0.0, -1.0, -1.0), 1.0, 0)
    profile_case(case, rng, origin, nominal_pose(0.0, -8.0, -12.0), 1.0, CADENCE)
    sweep_up = [(c, (c * 0xFFFF) // 2047, 200) for c in range(COLUMNS)]
    sweep_down = [(c, 0xFFFF - (c * 0xFFFF) // 2047, 200) for c in range(COLUMNS)]
    case.send(sweep_up, 2 * CADENCE)
    case.truths.append(None)
    case.send(sweep_down, 3 * CADENCE)
    case.truths.append(None)
    cases.append(case)

    # Distance grid bounds
    for name, offset, purpose in (
            ("off_grid_part", 110.0, "NOMINAL ty 110 mm off, part of the targets off the grid"),
            ("off_grid_all", 200.0, "NOMINAL ty 200 mm off, every target off the grid")):
        settings = base_settings(lanes)
        settings.nominal_ty = to_units(NOMINAL_MM[0] + offset)
        case = Case(name, purpose, settings)
        profile_case(case, rng, origin, nominal_pose(1.0, 1.0, 1.0), 1.0, 0)
        cases.append(case)

    # Spacing under 8 units, so the curvature scale takes its shortest shift
    settings = base_settings(lanes)
    settings.spacing = FINE_SPACING
    case = Case("fine_spacing",
                "SPACING %d, two profiles at the line cadence" % FINE_SPACING,
                settings)
    profile_case(case, rng, origin, nominal_pose(1.0, 1.0, -1.0), 1.0, 0)
    profile_case(case, rng, origin, nominal_pose(-1.5, -2.0, 1.0), 1.0, CADENCE)
    cases.append(case)

    # Column 0 while the last profile's points are still in the resampler
    case = Case("back_to_back",
                "profiles with no blanking: column 0 %d cycles after a bright column 2047, "
                "then dark profiles %s cycles after the last bright point"
                % (LENGTH_GAP, ", ".join(str(gap) for gap in CHORD_GAPS)),
                base_settings(lanes))
    start = 0
    for gap in CHORD_GAPS:
        last = profile_case(case, rng, origin, nominal_pose(0.0, -1.0, -1.0), 1.0, start)
        last = profile_case(case, rng, origin, nominal_pose(0.5, -1.0, -1.0), 1.0, last + LENGTH_GAP)
        last = profile_case(case, rng, origin, nominal_pose(), 1.0, last + gap,
                            lambda p: bright_only(p, ()))
        start = last - 2047 + 2 * CADENCE
    cases.append(case)

    # Spacing of 32 mm, so three targets and the longest shift
    settings = base_settings(lanes)
    settings.spacing = COARSE_SPACING
    settings.n_min = 3
    case = Case("coarse_spacing",
                "SPACING %d and N_MIN 3, one profile of three targets" % COARSE_SPACING,
                settings)
    profile_case(case, rng, origin, nominal_pose(1.0, 1.0, -1.0), 1.0, 0)
    cases.append(case)

    # Search result taken as the pose
    # Crown points alone give the normal equation no lateral pivot, so with PIVOT_MIN at its top
    # every solve is singular and the record keeps the angle that the search found.
    settings = base_settings(lanes)
    settings.pivot_min = 0xFFFF
    case = Case("pose_kept",
                "crown points only and PIVOT_MIN 0xFFFF, so every solve is singular and the record "
                "keeps the search's angle, with the best offset in lane 2 of the second pass",
                settings)
    for n, degrees in enumerate((2.5, 3.0)):
        pose = nominal_pose(degrees, 1.0, -1.0)
        profile_case(case, rng, origin, pose, 1.0, n * CADENCE,
                     lambda p, pose=pose: crown_only(p, pose))
    cases.append(case)

    # Final pass past the distance grid's top edge
    settings = base_settings(lanes)
    settings.nominal_ty = to_units(EDGE_NOMINAL_MM[0])
    settings.nominal_tz = to_units(EDGE_NOMINAL_MM[1])
    case = Case("grid_top",
                "straight sweep with NOMINAL (%g, %g) mm, so that targets inside the grid in pass 5 "
                "are past its top edge in the final pass" % EDGE_NOMINAL_MM,
                settings)
    case.send([(c, (c * 0xFFFF) // 2047, 200) for c in range(COLUMNS)], 0)
    case.truths.append(None)
    cases.append(case)

    # Final pass past the low edges of a second distance grid
    # A rail profile is fitted in the moved grid first. Two straight sweeps follow whose fits do not
    # converge, so that targets inside the grid in pass 5 leave it in the final pass, the rising
    # sweep across its left edge and the level sweep across its bottom edge.
    settings = base_settings(lanes)
    settings.nominal_ty = to_units(LOW_NOMINAL_MM[0])
    settings.nominal_tz = to_units(LOW_NOMINAL_MM[1])
    settings.dist_origin_y = to_units(LOW_ORIGIN_MM[0])
    settings.dist_origin_z = to_units(LOW_ORIGIN_MM[1])
    case = Case("grid_low",
                "distance grid of %s with DIST_ORIGIN (%g, %g) mm and NOMINAL (%g, %g) mm: a rail "
                "profile, then a rising and a level sweep whose targets leave the grid at its left "
                "and bottom edges in the final pass"
                % ((LOW_TABLE_FILE,) + LOW_ORIGIN_MM + LOW_NOMINAL_MM),
                settings)
    case.distance = distance_nodes(LOW_ORIGIN_MM)
    case.distance_file = LOW_TABLE_FILE
    profile_case(case, rng, origin, nominal_pose(1.0, 1.0, -1.0), 1.0, 0)
    case.send([(c, (c * 0xFFFF) // 2047, 200) for c in range(COLUMNS)], CADENCE)
    case.truths.append(None)
    case.send([(c, 0x8000, 200) for c in range(COLUMNS)], 2 * CADENCE)
    case.truths.append(None)
    cases.append(case)

    # Jumps that the segment FIFO must absorb
    case = Case("two_jumps",
                "columns %d to %d shifted off the rail, so the stripe jumps by %d spacings at both "
                "ends"
                % (JUMP_COLUMNS + (JUMP_SPACINGS,)),
                base_settings(lanes))
    case.fill_checks = {0: Fill(overrun=0, whole=True)}
    profile_case(case, rng, origin, nominal_pose(0.5, 1.0, -1.0), 1.0, 0,
                 lambda p: shifted_section(p, nodes, JUMP_COLUMNS[0], JUMP_COLUMNS[1], JUMP_SPACINGS))
    cases.append(case)

    # Fill the segment FIFO exactly at the limit, then overrun it one column past
    case = Case("fifo_limit",
                "a jump of %d targets and %d columns of one target each, with the next target "
                "column %d and then %d columns after the jump"
                % (LIMIT_JUMP, resampler.FIFO_DEPTH, 2 * LIMIT_JUMP + 1, 2 * LIMIT_JUMP),
                base_settings(lanes))
    case.fill_checks = {0: Fill(overrun=0, whole=True, peak=resampler.FIFO_DEPTH),
                        1: Fill(overrun=1, peak=resampler.FIFO_DEPTH)}
    case.send(burst_profile(nodes, LIMIT_JUMP, 2 * LIMIT_JUMP + 1), 0)
    case.truths.append(None)
    case.send(burst_profile(nodes, LIMIT_JUMP, 2 * LIMIT_JUMP), CADENCE)
    case.truths.append(None)
    cases.append(case)

    return cases


def case_tables(case, tables):
    if case.distance is None:
        return tables
    return rpe_model.Tables(tables.calibration, tables.signature, case.distance)


def place_window(case, tables, lanes, lane=2, passes=1):
    """Move SEARCH_BASE until the first profile's best offset lies in the given lane and pass."""
    for _ in range(4):
        result = rpe_model.run(case.points, tables, case.settings, lanes)
        o_star = result.records[0].o_star
        offset = (o_star - case.settings.search_base) % rpe_model.SIGNATURE_LEN
        if offset == passes * lanes + lane:
            return
        case.settings.search_base = (o_star - passes * lanes - lane) % rpe_model.SIGNATURE_LEN
    raise SystemExit("case %s: no search window puts the best offset in lane %d" % (case.name, lane))


# Resampler checks

def fill_lines(case, tables):
    """Resample the profiles that a case's purpose rests on, and stop where one misses it."""
    profiles, _ = rpe_model.receive(case.points)
    pitch = 4 * max(case.settings.spacing, 1)
    lines = []
    for k, fill in sorted(case.fill_checks.items()):
        profile = profiles[k]
        mapped = []
        arc = 0
        previous = None
        for column, row, intensity in profile["points"]:
            y, z = cal_mapper.map_point(tables.calibration, column, row)
            bright = intensity >= case.settings.threshold
            mapped.append((y, z, bright))
            if bright and previous is not None:
                arc += resampler.segment_length(y - previous[0], z - previous[1])
            if bright:
                previous = (y, z)
        targets = min(-(-arc // pitch), rpe_model.TARGETS)
        run = resampler.simulate(mapped, case.settings.spacing, profile["cycles"],
                                 profile["close_cycle"])
        line = ("profile %d: %d targets, n_valid %d, overrun %d, segment FIFO peak %d"
                % (k, targets, run["n_valid"], run["overrun"], run["fifo_peak"]))
        if (run["overrun"] != fill.overrun
                or (fill.whole is not None and (run["n_valid"] == targets) != fill.whole)
                or (fill.peak is not None and run["fifo_peak"] != fill.peak)):
            raise SystemExit("case %s %s, which misses its purpose" % (case.name, line))
        lines.append(line)
    return lines


# Design signature

def design_signature(origin):
    outline = design_outline()
    arcs = arc_lengths(outline)
    spacing_mm = SPACING / UNIT
    positions = origin + spacing_mm * np.arange(-2, rpe_model.SIGNATURE_LEN + 1)
    ys = np.interp(positions, arcs, outline[:, 0])
    zs = np.interp(positions, arcs, outline[:, 1])
    targets = [(to_units(y), to_units(z)) for y, z in zip(ys, zs)]

    # Form angle and curvature with the resampler's own functions
    angles = [resampler.chord_angle(targets[k + 1][0] - targets[k - 1][0],
                                    targets[k + 1][1] - targets[k - 1][1])
              for k in range(1, len(targets) - 1)]
    exponent, reciprocal = resampler.spacing_scale(SPACING)
    signature = []
    for sample in range(rpe_model.SIGNATURE_LEN):
        angle = angles[sample + 1]
        step = rpe_model.to_signed(angle - angles[sample], 16)
        signature.append((angle, resampler.curvature(step, exponent, reciprocal)))
    return signature


# Output files

def header(what):
    return "// generated by %s (%s), do not edit\n" % (COMMAND, what)


def write_words(name, words, digits, what):
    path = os.path.join(CASES_DIR, name)
    with open(path, "w") as stream:
        stream.write(header(what))
        for word in words:
            stream.write("%0*X\n" % (digits, word))
    print("  %-12s %6d words  %8d bytes" % (name, len(words), os.path.getsize(path)))


def point_word(cycle, column, row, intensity):
    return (cycle << 40) | (column << 24) | (row << 8) | intensity


def main():
    global CASES_DIR
    parser = argparse.ArgumentParser(description="Write the test cases into tests/cases.")
    parser.add_argument("--lanes", type=int, default=LANES, help="correlation lanes of the design")
    parser.add_argument("--out", default=CASES_DIR, help="directory for the case files")
    arguments = parser.parse_args()
    lanes = arguments.lanes
    CASES_DIR = arguments.out
    os.makedirs(CASES_DIR, exist_ok=True)

    print("building tables")
    origin = signature_origin()
    tables = rpe_model.Tables(calibration_nodes(), design_signature(origin), distance_nodes())

    print("building cases")
    cases = build_cases(origin, lanes)
    for case in cases:
        if case.name == "pose_kept":
            place_window(case, case_tables(case, tables), lanes)

    points, expected, timing, index, lines = [], [], [], [], []
    for case in cases:
        cycles = [point[0] for point in case.points]
        if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
            raise SystemExit("case %s sends two points in one cycle" % case.name)
        result = rpe_model.run(case.points, case_tables(case, tables), case.settings, lanes)
        records = result.records
        counters = result.counters
        print("  %-16s %6d points %3d records" % (case.name, len(case.points), len(records)))
        registers = case.settings.register_words()
        last_cycle = case.points[-1][0]
        deadlines = [r.deadline for r in records] + [last_cycle + rpe_model.LATENCY_LIMIT]
        run_length = max(deadlines) + 64

        index.append([len(points), len(case.points), len(timing) // 2, len(records), run_length,
                      registers["THRESHOLD"], registers["SPACING"], registers["N_MIN"],
                      registers["NOMINAL"], registers["SEARCH_BASE"], registers["PIVOT_MIN"],
                      registers["DIST_ORIGIN"],
                      (counters["PROFILES"] << 16) | counters["RECORDS"],
                      (counters["DROPPED"] << 16) | counters["ORDER_ERR"],
                      (counters["INCOMPLETE"] << 16) | counters["OVERRUN"],
                      0])
        points.extend(point_word(*p) for p in case.points)
        for record in records:
            expected.extend(record.words)
            if record.deadline < record.last_take:
                print("    warning: record %d ends after its deadline" % record.sequence)
            timing.extend([record.last_point_cycle, record.deadline])
        lines.append(describe(len(index) - 1, case, index[-1], records,
                              fill_lines(case, case_tables(case, tables))))

    print("writing %s" % CASES_DIR)
    write_words("cal.hex", tables.calibration_words(), 8, "calibration grid, node index r*32+c")
    write_words("dist.hex", tables.distance_words(), 8, "distance grid, node index r*32+c")
    write_words("sig.hex", tables.signature_words(), 8, "design signature, sample index")
    for case in cases:
        if case.distance_file:
            write_words(case.distance_file, case_tables(case, tables).distance_words(), 8,
                        "distance grid of case %s, node index r*32+c" % case.name)
    write_words("points.hex", points, 16, "stripe points {cycle, column, row, intensity}")
    write_words("expect.hex", expected, 8, "expected wear record words")
    write_words("records.hex", timing, 8, "last point cycle and deadline of each record")
    flat = [len(cases), lanes] + [0] * 14 + [word for descriptor in index for word in descriptor]
    write_words("index.hex", flat, 8, "case descriptors")

    with open(os.path.join(CASES_DIR, "index.txt"), "w") as stream:
        stream.write("# generated by %s, do not edit\n" % COMMAND)
        stream.write("# lanes %d, %d cases\n" % (lanes, len(cases)))
        stream.write("\n".join(lines) + "\n")
    print("done")


def describe(number, case, descriptor, records, fills):
    text = ["", "case %d %s: %s" % (number, case.name, case.purpose),
            "  points %d from %d, records %d from %d, run length %d cycles"
            % (descriptor[1], descriptor[0], descriptor[3], descriptor[2], descriptor[4]),
            "  registers " + " ".join("%s=%08X" % item
                                      for item in case.settings.register_words().items()),
            "  counters PROFILES %d RECORDS %d DROPPED %d ORDER_ERR %d INCOMPLETE %d OVERRUN %d"
            % tuple(half for word in descriptor[12:15] for half in (word >> 16, word & 0xFFFF))]
    if case.distance_file:
        text.append("  distance grid %s, loaded in place of dist.hex" % case.distance_file)
    for n, truth in enumerate(case.truths):
        if truth is None:
            text.append("  profile %d: synthetic stripe, no rail" % n)
            continue
        theta, ty, tz = truth["pose"]
        line = ("  profile %d: true pose theta %+.3f deg ty %+.3f mm tz %+.3f mm, wear x%.2f"
                % (n, math.degrees(theta), ty, tz, truth["wear"]))

        # Give o* only where the signature's spacing holds
        if case.settings.spacing == SPACING:
            line += ", o* about %.1f" % truth["sample"]
        text.append(line)
    text.extend("  resampler " + line for line in fills)
    for record in records:
        text.append("  record seq %d: flags %02X n_valid %d o* %d theta %d ty %d tz %d, "
                    "last point %d, refine done by %d (latency %d), deadline %d"
                    % (record.sequence, record.flags, record.n_valid, record.o_star, record.theta,
                       record.ty, record.tz, record.last_point_cycle, record.last_take,
                       record.last_take - record.last_point_cycle, record.deadline))
    return "\n".join(text)


if __name__ == "__main__":
    main()
