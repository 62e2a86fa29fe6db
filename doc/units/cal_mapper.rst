Calibration mapper
==================

The calibration mapper turns each accepted stripe point (column, sub-pixel row) into world
coordinates y and z by bilinear interpolation in the 32 x 32-node calibration grid. It reads the
four nodes of the point's cell in one cycle from ``u_cal_even`` and ``u_cal_odd`` and passes the
profile markers on with the point, ten cycles after it arrives. The module is ``rpe_cal_mapper``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and reset
   * - ``settings``
     - in
     - ``settings_t``
     - THRESHOLD is used, sampled with each point
   * - ``pt_valid``, ``pt_column``, ``pt_row``, ``pt_intensity``
     - in
     - 1, 11, 16, 8
     - accepted point from the stripe receiver
   * - ``pt_open``, ``pt_close``, ``pt_incomplete``, ``pt_order_err``
     - in
     - 1 each
     - profile markers from the stripe receiver
   * - ``cal_even_p0_en``, ``cal_even_p0_addr``, ``cal_even_p0_rdata``
     - out, out, in
     - 1, 9, 32
     - even bank, port 0 (column cx)
   * - ``cal_even_p1_en``, ``cal_even_p1_addr``, ``cal_even_p1_rdata``
     - out, out, in
     - 1, 9, 32
     - even bank, port 1 (column cx + 1)
   * - ``cal_odd_p0_*``, ``cal_odd_p1_*``
     - as above
     - 1, 9, 32
     - odd bank, ports 0 and 1
   * - ``mp_valid``, ``mp_y``, ``mp_z``
     - out
     - 1, 16, 16
     - mapped point, signed, 1/64 mm
   * - ``mp_bright``
     - out
     - 1
     - with ``mp_valid``: ``pt_intensity`` >= THRESHOLD
   * - ``mp_open``, ``mp_close``, ``mp_incomplete``, ``mp_order_err``
     - out
     - 1 each
     - the input markers, delayed like the points

Every output is registered. ``mp_y``, ``mp_z`` and ``mp_bright`` are valid only with ``mp_valid``.

Scaling
-------

Both coordinates are scaled by 31/2,048, so that 31 grid cells span the sensor and node (r, c)
stands at column c x 2,048/31 and row r x 2,048/31. The scaled value has 11 fraction bits. Its
upper 5 bits are the cell index and its lower 11 bits the fraction, in units of 1/2,048 of a cell.

.. list-table::
   :header-rows: 1

   * - Coordinate
     - Scaled value (16 bits)
     - Cell index
     - Fraction
   * - column (11-bit integer)
     - u = column x 31
     - cx = u >> 11
     - fx = u mod 2,048
   * - row (16 bits, 11.5 fixed point)
     - v = (row x 31) >> 5, truncated
     - cy = v >> 11
     - fy = v mod 2,048

The largest scaled values are u = 2,047 x 31 = 63,457 and v = (65,535 x 31) >> 5 = 63,487. Both
are below 31 x 2,048 = 63,488, so the cell index is at most 30 and node cx + 1 or cy + 1 is at
most 31. Every point on the sensor, columns 0 and 2,047 and both row ends included, lies inside a
cell and is interpolated, never extrapolated.

Node reads
----------

The cell's upper row cy and lower row cy + 1 have different parities and always lie in different
banks. Each bank reads column cx on port 0 and column cx + 1 on port 1, so the four nodes arrive
in the same cycle. Node (r, c) is at address (r >> 1) x 32 + c of bank r mod 2.

.. list-table::
   :header-rows: 1

   * - Bank
     - Grid row read
     - Port 0 address
     - Port 1 address
   * - ``u_cal_even``
     - cy + 1 for odd cy, cy for even cy
     - ((cy + 1) >> 1) x 32 + cx
     - ((cy + 1) >> 1) x 32 + cx + 1
   * - ``u_cal_odd``
     - cy for odd cy, cy + 1 for even cy
     - (cy >> 1) x 32 + cx
     - (cy >> 1) x 32 + cx + 1

Because cx is at most 30, cx + 1 never carries into the row bits. All four enables are high for
exactly one cycle per accepted point and low otherwise.

Interpolation
-------------

Each node word holds y in bits 31:16 and z in bits 15:0. Each axis is interpolated separately, in
three linear steps, each rounded to 1/64 mm:

    lerp(a, b, f) = a + floor(((b - a) x f + 1,024) / 2,048)

    upper = lerp(node(cy, cx), node(cy, cx + 1), fx)

    lower = lerp(node(cy + 1, cx), node(cy + 1, cx + 1), fx)

    result = lerp(upper, lower, fy)

The division rounds half up, toward plus infinity. The difference b - a takes 17 bits. Because f is
below 2,048, each step's result lies between a and b, so the result stays between the cell's
smallest and largest node value and fits 16 bits without saturation.

Pipeline
--------

Cycle 0 is the cycle in which the point is on the ``pt_*`` inputs. The markers travel with it in a
ten-stage delay line, so every marker leaves in the same cycle relative to its input as the points
do, whether or not ``pt_valid`` is high with it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - scale column and row, compare intensity with THRESHOLD
   * - 1
     - form the four addresses
   * - 2
     - addresses and enables at the banks
   * - 4
     - read data arrives, nodes ordered by row, differences along x
   * - 5
     - multiply the differences by fx, split into fraction bits 5:0 and 10:6
   * - 6
     - add, round, upper and lower rows done
   * - 7
     - difference along y
   * - 8
     - multiply by fy, split as in cycle 5
   * - 9
     - add and round
   * - 10
     - ``mp_*`` outputs

Each multiply stage takes a 17-bit difference times 6 or 5 fraction bits, so no stage has more
than six partial-product rows. The three-operand sums with the rounding constant take their own
stage.

Reference model
---------------

The function ``map_point`` in the model's ``cal_mapper`` module returns (y, z) for a grid given as
``cal_nodes[r][c] = (y, z)``, a column and a row. The RTL matches it bit for bit.
