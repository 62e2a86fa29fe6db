"""Calibration mapper reference model"""

GRID_NODES = 32
FRACTION_BITS = 11
LATENCY = 10


def scale_column(column):
    """Return (cell index, fraction) of an 11-bit column."""
    scaled = column * 31
    return scaled >> FRACTION_BITS, scaled & 0x7FF


def scale_row(row):
    """Return (cell index, fraction) of a 16-bit row in 11.5 fixed point."""
    scaled = (row * 31) >> 5
    return scaled >> FRACTION_BITS, scaled & 0x7FF


def lerp(start, end, fraction):
    """Interpolate by fraction / 2048, rounding half up to the output LSB."""
    return start + (((end - start) * fraction + 1024) >> FRACTION_BITS)


def map_point(cal_nodes, column, row):
    """Return world (y, z) of a sensor point; cal_nodes[r][c] = (y, z)."""
    cell_x, fraction_x = scale_column(column)
    cell_y, fraction_y = scale_row(row)
    result = []
    for axis in range(2):
        top = lerp(cal_nodes[cell_y][cell_x][axis], cal_nodes[cell_y][cell_x + 1][axis],
                   fraction_x)
        bottom = lerp(cal_nodes[cell_y + 1][cell_x][axis], cal_nodes[cell_y + 1][cell_x + 1][axis],
                      fraction_x)
        result.append(lerp(top, bottom, fraction_y))
    return tuple(result)


def bank_words(cal_nodes):
    """Return the even and odd bank contents, 512 words each."""
    banks = ([0] * 512, [0] * 512)
    for row in range(GRID_NODES):
        for column in range(GRID_NODES):
            y, z = cal_nodes[row][column]
            banks[row & 1][(row >> 1) * 32 + column] = ((y & 0xFFFF) << 16) | (z & 0xFFFF)
    return banks
