"""Steep test profiles for the resampler"""

from resampler import FIFO_DEPTH


def moves(steps, start=(-12000, 500)):
    """One point a column from start, moved by each step, or dark where the step is None."""
    y, z = start
    points = [(y, z, True)]
    for step in steps:
        if step is None:
            points.append((y, z, False))
        else:
            y, z = y + step[0], z + step[1]
            points.append((y, z, True))
    return points


def burst(jump, gap, spacing=25, start=(-12000, 500)):
    """A jump of jump spacings, FIFO_DEPTH columns of one target each, then one more target column
    gap columns after the jump, with dark columns between and after."""
    pitch = max(spacing, 1)
    steps = [(jump * pitch, 0)] + [(pitch, 0)] * FIFO_DEPTH
    steps += [None] * (gap - FIFO_DEPTH - 1) + [(pitch, 0)] + [None] * 20
    return moves(steps, start)
