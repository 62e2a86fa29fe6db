#!/usr/bin/env python3
"""Calibration mapper model self-test"""

import random

from cal_mapper import lerp, map_point, scale_column, scale_row


def check(name, got, expected):
    print("%-40s %s" % (name, "ok" if got == expected else "FAIL %r != %r" % (got, expected)))
    return got == expected


def plane(y0, dy_column, dy_row, z0, dz_column, dz_row):
    return [[(y0 + c * dy_column + r * dy_row, z0 + c * dz_column + r * dz_row)
             for c in range(32)] for r in range(32)]


def main():
    passed = True

    # Keep every cell index below 31 at the sensor edges
    passed &= check("last column cell", scale_column(2047), (30, 2017))
    passed &= check("last row cell", scale_row(65535), (30, 2047))
    passed &= check("first cell", (scale_column(0), scale_row(0)), ((0, 0), (0, 0)))

    # Split a scaled column into cell and fraction
    passed &= check("column 1321", scale_column(1321), (19, 2039))
    passed &= check("column 67", scale_column(67), (1, 29))

    # Round half up
    passed &= check("round half up", (lerp(0, 1, 1024), lerp(0, -1, 1024)), (1, 0))
    passed &= check("round below half", lerp(10, 13, 341), 10)

    # Reproduce a plane exactly where the steps divide evenly
    grid = plane(-2000, 64, 0, 500, 0, -128)
    passed &= check("plane at a node", map_point(grid, 0, 0), (-2000, 500))
    passed &= check("plane at column 1024", map_point(grid, 1024, 0), (-2000 + 992, 500))
    passed &= check("plane at row 1024.0", map_point(grid, 0, 1024 * 32), (-2000, 500 - 1984))

    # Stay between the nodes of the cell, which holds every result to 16 bits
    rng = random.Random(3)
    grid = [[(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(32)]
            for _ in range(32)]
    inside = True
    for _ in range(20000):
        column = rng.randrange(2048)
        row = rng.randrange(65536)
        cell_x = scale_column(column)[0]
        cell_y = scale_row(row)[0]
        nodes = [grid[cell_y + i][cell_x + j] for i in (0, 1) for j in (0, 1)]
        y, z = map_point(grid, column, row)
        inside &= min(n[0] for n in nodes) <= y <= max(n[0] for n in nodes)
        inside &= min(n[1] for n in nodes) <= z <= max(n[1] for n in nodes)
    passed &= check("bounded by the cell's nodes", inside, True)

    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    raise SystemExit(main())
