"""Self-test of the engine model on a synthetic rail."""

import math
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases as scene
from model import rpe_model

# Limits for an unworn head, then for the standard head wear (0.6 mm on the running surface, 1.5 mm
# at the gauge corner). Worn points pull the least-squares fit, mostly in rotation.
LIMITS = {
    0.0: {"theta": 0.25, "shift": 0.35, "rms": 0.25, "max": 0.8},
    1.0: {"theta": 1.0, "shift": 0.45, "rms": 0.4, "max": 1.0},
}

POSES = (
    (0.0, 0.0, 0.0),
    (2.5, 4.0, -6.0),
    (-2.0, -5.0, 5.0),
    (1.0, 7.0, 3.0),
    (-3.0, 0.0, 0.0),
    (3.0, -3.0, -3.0),
)


def angle_degrees(binary):
    return rpe_model.to_signed(binary, 16) * 360.0 / 65536.0


def true_wear(targets, pose):
    """Signed distance of each target from the design outline, taken from the worn geometry."""
    outline = scene.design_outline()
    head = outline[outline[:, 1] > -60.0]
    worn, depth = scene.worn_outline(head, pose[3])
    rotation = scene.rotation(pose[0])
    expected = []
    for y, z in targets:
        q = rotation @ np.array([y / scene.UNIT, z / scene.UNIT]) + np.array(pose[1:3])
        nearest = int(np.argmin(np.hypot(*(worn - q).T)))
        expected.append(-depth[nearest])
    return expected


def check_pose(tables, settings, rng, pose, limits):
    """Fit one profile and return its pose and wear errors, and whether they fail."""
    points = scene.profile_points(pose[:3], pose[3], rng)
    stream = [(column, column, row, intensity) for column, row, intensity in points]
    result = rpe_model.run(stream, tables, settings)
    record = result.records[0]

    # Compare the fitted pose with the truth
    theta_error = angle_degrees(record.theta) - math.degrees(pose[0])
    shift_error = max(abs(record.ty / scene.UNIT - pose[1]), abs(record.tz / scene.UNIT - pose[2]))

    # Compare the wear distances with the applied wear
    valid = [k for k in range(record.n_valid) if (record.words[1 + k] >> 22) & 1]
    reported = np.array([rpe_model.to_signed(record.words[1 + k], 16) / scene.UNIT for k in valid])
    applied = np.array(true_wear([record.targets[k] for k in valid], pose))
    errors = reported - applied
    rms = math.sqrt((errors ** 2).mean())
    worst = np.abs(errors).max()

    failed = (abs(theta_error) > limits["theta"] or shift_error > limits["shift"]
              or rms > limits["rms"] or worst > limits["max"])
    print("  theta %+.1f deg ty %+.1f tz %+.1f mm: pose error %+.3f deg %.3f mm, %d targets, "
          "wear error rms %.3f max %.3f mm, deepest applied %.2f reported %.2f mm%s"
          % (math.degrees(pose[0]), pose[1], pose[2], theta_error, shift_error, len(valid), rms,
             worst, -applied.min(), -reported.min(), "  FAIL" if failed else ""))
    return abs(theta_error), shift_error, rms, worst, failed


def main():
    print("building tables")
    origin = scene.signature_origin()
    tables = rpe_model.Tables(scene.calibration_nodes(), scene.design_signature(origin),
                              scene.distance_nodes())
    settings = scene.base_settings()
    rng = np.random.default_rng(7)

    failures = 0
    for wear_scale, limits in LIMITS.items():
        print("wear x%.1f, limits %.2f deg, %.2f mm pose, %.2f mm rms and %.2f mm max wear error"
              % (wear_scale, limits["theta"], limits["shift"], limits["rms"], limits["max"]))
        worst = [0.0] * 4
        for theta_degrees, dy, dz in POSES:
            pose = scene.nominal_pose(theta_degrees, dy, dz) + (wear_scale,)
            figures = check_pose(tables, settings, rng, pose, limits)
            worst = [max(a, b) for a, b in zip(worst, figures[:4])]
            failures += figures[4]
        print("  worst: %.3f deg, %.3f mm pose, %.3f mm rms, %.3f mm max" % tuple(worst))

    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
