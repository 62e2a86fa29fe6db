Gauss-Newton refiner
====================

The refiner fits the pose of a measured profile to the design profile of the loaded rail type and
sends the wear record. The pose is a rotation theta and a translation (ty, tz) that map a measured
point p to the design frame as q = R(theta) p + t. The design profile is held as a 32 x 32 grid of
signed distances and gradients in ``u_dist_even`` and ``u_dist_odd``. Five Gauss-Newton iterations
each move the 256 targets of the profile buffer by the current pose, read distance and gradient at
every moved target, accumulate a 3 x 3 normal equation and solve it for a pose step. A sixth pass
moves the targets by the fitted pose and sends their signed distances as the point words of the
record.

``rpe_gn_refiner`` holds the control, the point pipeline and the record output.
``rpe_gn_solver`` solves the normal equation, ``rpe_gn_sincos`` forms sine and cosine,
``rpe_gn_bilinear`` interpolates one grid quantity, ``rpe_gn_normal`` accumulates the normal
equation, ``rpe_gn_divider`` divides in the solver and ``rpe_gn_multiplier`` is the two-stage
multiplier of the pose rotation and the solver. The control runs on the free core clock.
Everything else runs on ``refiner_clk``, the output of ``u_cg_refiner``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``refiner_clk``
     - in
     - 1
     - datapath clock, gated by ``refiner_enable`` in ``u_cg_refiner``
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low
   * - ``settings``
     - in
     - ``settings_t``
     - NOMINAL, PIVOT_MIN and DIST_ORIGIN are used
   * - ``refine_start``
     - in
     - 1
     - one-cycle pulse that starts a refine, ignored while one runs
   * - ``refine_n_valid``, ``refine_o_star``, ``refine_theta0``, ``refine_seq``, ``refine_flags``
     - in
     - 9, 9, 16, 6, 6
     - profile data, taken with ``refine_start``; bits 3:0 of ``refine_flags`` are used
   * - ``prof_rd_en``, ``prof_rd_addr``
     - out
     - 1, 9
     - profile buffer read, words 0 to 255
   * - ``prof_rd_data``
     - in
     - 32
     - read data, three cycles after the address
   * - ``dist_even_p0_en``, ``dist_even_p0_addr``, ``dist_even_p1_en``, ``dist_even_p1_addr``
     - out
     - 1, 9, 1, 9
     - ``u_dist_even`` reads, column cx on port 0 and cx + 1 on port 1
   * - ``dist_odd_p0_en``, ``dist_odd_p0_addr``, ``dist_odd_p1_en``, ``dist_odd_p1_addr``
     - out
     - 1, 9, 1, 9
     - ``u_dist_odd`` reads, the same columns
   * - ``dist_even_p0_rdata``, ``dist_even_p1_rdata``, ``dist_odd_p0_rdata``, ``dist_odd_p1_rdata``
     - in
     - 32 each
     - read data, two cycles after the address
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 32
     - record word to the wear output
   * - ``rec_ready``
     - in
     - 1
     - the wear output takes ``rec_data`` at a rising edge where both are high
   * - ``refiner_enable``
     - out
     - 1
     - registered enable of ``u_cg_refiner``, high from edge 0 until the edge at which the wear
       output takes the last record word

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - point p, translation t, grid origin, distance d
     - signed 16 bits, 1/64 mm
   * - theta
     - 16-bit binary angle, 65,536 units a turn, +16,384 turns +y into +z
   * - cos, sin
     - signed 16 bits, 14 fraction bits
   * - node gradient gy, gz
     - signed 8 bits, 64 is a unit gradient
   * - interpolated gradient, Jacobian J0 and J1
     - signed 12 bits, 1,024 is a unit gradient
   * - Jacobian J2
     - signed 12 bits, 1/8 mm per radian
   * - residual r
     - signed 12 bits, 1/64 mm
   * - normal matrix and right side
     - signed 32 bits

All shifts of signed values below are arithmetic and round toward minus infinity. sat(x, n) clamps
x to the range of a signed n-bit number.

Sine and cosine
---------------

Sine and cosine come from 16 CORDIC rotations. If the angle lies in the left half-plane (bits 15 and
14 differ), 32,768 is added to it and both results are negated at the end. The angle z is then
taken as a signed 16-bit number with 4 more fraction bits. x starts at 159,188 (the CORDIC gain,
18 fraction bits) and y at 0. Rotation i (0 to 15) compares z with zero: for z >= 0,
x -= y >> i, y += x >> i and z -= ATAN[i], each from the values before the rotation, and the
signs swap for z < 0. ATAN[i] is atan(2^-i) / 2 pi x 2^20, rounded::

    131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5

Then cos = (x + 8) >> 4 and sin = (y + 8) >> 4. The
results lie within 1.3 LSB of the true values. One rotation is done per cycle, so the results are
ready 17 cycles after the start.

Point evaluation
----------------

Every pass takes target k (0 to 255) from profile buffer word k, {y[15:0], z[15:0]}, and works
through these steps.

1. Rotation: ry = (cos py - sin pz + 2^13) >> 14 and rz = (sin py + cos pz + 2^13) >> 14, each
   17 bits.
2. Grid position: u = ry + (ty - origin_y) and v = rz + (tz - origin_z), with the origin from
   DIST_ORIGIN. The target is inside the grid when 0 <= u < 15,872 and 0 <= v < 15,872
   (31 cells of 512 units). u and v are then clamped to that range, so that a target outside the
   grid reads its nearest edge cell.
3. Cell: column cx = u >> 9, fraction fy = u mod 512, row cr = v >> 9, fraction fz = v mod 512.
4. Node reads: the four nodes (cr, cx), (cr, cx + 1), (cr + 1, cx) and (cr + 1, cx + 1) are read
   in one cycle. Row r lies in bank r[0] at address (r >> 1) x 32 + column, so ``u_dist_even``
   reads row half (cr + 1) >> 1 and ``u_dist_odd`` row half cr >> 1, each with column cx on port 0
   and cx + 1 on port 1. The bank of row cr is selected by cr[0].
5. Interpolation of each quantity V (d, gy, gz) from its four nodes, exactly:

   - top = V(cr, cx) x 512 + (V(cr, cx + 1) - V(cr, cx)) x fy
   - bottom = V(cr + 1, cx) x 512 + (V(cr + 1, cx + 1) - V(cr + 1, cx)) x fy
   - W = top x 512 + (bottom - top) x fz

   The distance is d = (W + 2^17) >> 18 and the gradients are gy = (W + 2^13) >> 14 and
   gz = (W + 2^13) >> 14 of their own W.
6. Residual and Jacobian: r = sat(d, 12), J0 = gy, J1 = gz, and
   J2 = sat((gz ry - gy rz + 2^12) >> 13, 12), which is -gy (qz - tz) + gz (qy - ty) in the
   units of the table above.

A target has weight 1 when k < ``n_valid`` and it is inside the grid, and weight 0 otherwise. A
target of weight 0 adds nothing to the normal equation.

J2 saturates at a lever arm of 256 mm, so the profile must lie within 256 mm of the world origin
of the calibration for the fit to converge.

Normal equation
---------------

Over the 256 targets of a pass the refiner forms the six sums a00 = sum J0 J0, a01 = sum J0 J1,
a02 = sum J0 J2, a11 = sum J1 J1, a12 = sum J1 J2 and a22 = sum J2 J2, and the right side
b0 = sum J0 r, b1 = sum J1 r and b2 = sum J2 r. Every product is at most 2^22 in magnitude, so the
sums fit 32 bits without saturation.

Solve
-----

The solver finds x = A^-1 b with cofactors. It first brings A and b to 16 bits each. For a set of
values, m is the OR of v (v >= 0) or -v - 1 (v < 0) over the set, and the shift s is the bit length
of m less 15, or 0 if that is negative. Then:

1. sA from the six matrix entries, sB from the right side. Every a is replaced by a >> sA and
   every b by b >> sB.
2. The pivot threshold is P = max(1, PIVOT_MIN >> sA).
3. Cofactors, exact: C00 = a11 a22 - a12^2, C01 = a02 a12 - a01 a22, C02 = a01 a12 - a02 a11,
   C11 = a00 a22 - a02^2, C12 = a01 a02 - a00 a12, C22 = a00 a11 - a01^2. sC is taken over the six,
   and each Cij' = Cij >> sC.
4. det = a00 C00' + a01 C01' + a02 C02', and n0 = C00' b0 + C01' b1 + C02' b2,
   n1 = C01' b0 + C11' b1 + C12' b2, n2 = C02' b0 + C12' b1 + C22' b2.
5. The system is singular when a00 < P, C22 < P a00 (C22 before its shift), det < P C22' or
   det <= 0. The first three tests compare the pivots of Gaussian elimination (a00, C22 / a00 and
   det / C22) with P. A singular system leaves the pose as it is and sets flag 4 of the record.
6. For a positive value w, norm(w) is its bit length L and its mantissa: w >> (L - 16) for L >= 16
   and w << (16 - L) otherwise, in [2^15, 2^16). With (D, Ld) = norm(det) and, for each n_i that
   is not zero, (N, Ln) = norm(abs(n_i)), the quotient is Q = (N x 2^16) / D, truncated, at most
   18 bits. For n2, N is first replaced by (N x 41,722) >> 15, which scales by 4/pi and so turns
   the step into binary angle.
7. With h = Ln - Ld + sB - sA - 6, the step magnitude is 32,767 for h >= 0 and otherwise
   min(32,767, (Q + 2^(-h-1)) >> -h). It takes the sign of n_i, and it is 0 when n_i is 0.

The solver has one 17 x 17 multiplier for all 27 products and one restoring divider that forms
two quotient bits a cycle. Each operand is taken from the normal-equation sums or the cofactor
registers at full width and shifted on its way into the operand register, so no scaled copy of A,
b or the cofactors is kept. sA is taken from a00, a11 and a22 alone, which gives the same shift as
all six entries, because A is a Gram matrix and no off-diagonal entry is longer than the larger of
its two diagonal entries. The twelve cofactor products are ordered so that every right operand is
a matrix entry that the left operand register holds or has just held, and each cofactor is summed
in its own register. The determinant, the pivot products and the numerators follow, n2 first. The
three divisions run in turn, theta first, so that the sine and cosine of the new theta are formed
while the translation steps are divided.

.. list-table::
   :header-rows: 1

   * - Cycle of the solve
     - Step
   * - 1 to 13
     - cofactor products, a00 pivot product
   * - 16
     - sC, pivots a00 and C22 / a00
   * - 17 to 30
     - determinant, det / C22 pivot product, n2, n0 and n1, n2 mantissa times 4/pi
   * - 33 to 42
     - theta quotient and step
   * - 43 to 52
     - ty quotient and step
   * - 53 to 62
     - tz quotient and step

The solve takes 63 cycles. Each step is subtracted from the pose in the cycle after the solver
sends it: theta = theta - step2, modulo 65,536, then ty = sat(ty - step0, 16) and
tz = sat(tz - step1, 16).

Record
------

The refine starts from theta0 and the NOMINAL translation. Passes 1 to 5 are iterations. Pass 6
uses the pose after the fifth solve and sends one point word per target.

The record header goes out before pass 6, so the refiner must know flag 5 (off grid) and the valid
bits of the point words before it sends any of them. Both are therefore taken from the grid check
of pass 5, which the refiner keeps in a 256-bit shift register. Point word k is valid when
k < ``n_valid`` and target k was inside the grid in pass 5, and flag 5 is set when a target below
``n_valid`` was not. Pass 6 clamps its grid position as step 2 describes, so a valid target that
has moved just outside the grid with the last pose step reads the edge cell. The words are laid out
as the interface document (Sylph-RPE interface, Wear stream) gives them.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - header: tag 2'b10, ``refine_seq``, flags, ``n_valid``, ``o_star``. Flags 3:0 are
       ``refine_flags`` 3:0, flag 4 is singular and flag 5 off grid.
   * - 1 + k
     - arc index (``o_star`` + k) mod 512 in bits 31:23, valid in bit 22, and d of pass 6 in bits
       15:0 when valid (zero otherwise)
   * - 257
     - ty in bits 31:16, tz in bits 15:0
   * - 258
     - theta in bits 31:16, the number of valid point words in bits 15:0

Few points
~~~~~~~~~~

When ``refine_flags`` bit 3 (few points) is set, the refiner runs no pass. It sends the header with
the incoming flags, 256 point words that carry only their arc index, the NOMINAL translation in
word 257 and zero in word 258 (theta 0 and no valid word).

Schedule
--------

All times below count rising edges of ``clk`` from the edge that takes ``refine_start`` (edge 0).
A pass issues one target a cycle, so its 256 reads take 256 cycles. A target that is issued at edge
e moves through the pipeline as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - e
     - profile buffer address
   * - e + 4
     - point and py + pz captured
   * - e + 5, e + 6
     - rotation products (the pose multipliers)
   * - e + 7
     - ry, rz
   * - e + 8
     - u, v
   * - e + 9
     - grid check, clamp, cell, distance-grid addresses
   * - e + 12
     - nodes captured after the bank select, node differences
   * - e + 13, e + 14
     - first interpolation: half products, then top and bottom - top
   * - e + 15, e + 16
     - second interpolation: half products, then d, gy and gz; lever arms ry and rz
   * - e + 17
     - lever half products of gz ry and gy rz, residual saturated
   * - e + 18
     - J0, J1, J2 and r, zero for weight 0
   * - e + 19
     - normal-equation half products and squares
   * - e + 20
     - accumulation

The rotation takes three products, cos (py + pz), py (sin - cos) and pz (cos + sin), with
ry from cos (py + pz) - pz (cos + sin) and rz from cos (py + pz) + py (sin - cos). These sums equal
those of step 1 exactly. The sum and difference of cos and sin are registered once per pose.

Each interpolation and lever product is formed as two half products on the low and high bits of
its fraction or gradient, and the next stage adds them into its own sum. The lever arms of J2 are
rebuilt at e + 16 as the clamped grid position less the grid offset, which is narrower to carry
than the rotated point. The two differ only for a target outside the grid, which has weight 0.

The diagonal terms a00, a11 and a22 are squared in one stage, because a squarer has at most seven
partial-product rows. The other six accumulators add both half products of each term in one
three-input addition, which is the only logic in that stage. An empty slot carries zero operands,
like a target of weight 0, so the sums hold between passes without a load enable.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 1
     - pose loaded from theta0 and NOMINAL
   * - 2
     - sine and cosine started (ready at edge 19, their sum and difference at edge 20), grid
       offsets (ty - origin) loaded
   * - 16 + 341 (i - 1)
     - pass i (1 to 6) issues its first target
   * - E + 275
     - last target of the pass starting at E accumulated
   * - E + 276 to E + 338
     - solve (63 cycles)
   * - E + 319
     - theta updated
   * - E + 320
     - sine and cosine of the new theta started (ready at edge E + 337)
   * - E + 329
     - ty updated
   * - E + 339
     - tz updated, flag 4 set for a singular system
   * - E + 340
     - grid offsets loaded
   * - 1721
     - pass 6 issues its first target
   * - 1738
     - first point word queued in the output FIFO
   * - 1739, 1740
     - header loaded and taken
   * - 1996, 1997, 1998
     - last point word and the two pose words taken by the wear output, ``refiner_enable``
       lowered at 1998
   * - 1999
     - last pose word taken at the wear port

With ``wear_ready`` high the record's last word is thus taken at the port at edge 1,999, 49 cycles
inside the refine's 2,048. Each iteration spends 85 cycles beyond its 256 reads: 20 to drain, 63 to
solve and 2 from the last step to the next read. The first pass waits 15 cycles after the pose load
for its sine and cosine. In pass 6 the point word leaves the pipeline at e + 17 into a 20-entry
output FIFO, is loaded into ``rec_data`` at e + 19 and is taken at e + 20. The header waits in the
refiner until the first point word is queued, so that the 259 words leave on consecutive cycles
while ``rec_ready`` is high. A target is issued in pass 6 only while fewer than 20 words are issued
and not yet loaded into ``rec_data``. Each word holds its place for 19 cycles, so 20 entries let
pass 6 issue a target every cycle with ``rec_ready`` high. A stalled ``rec_ready`` stops the issue
and loses nothing.

A few-points refine loads the header at edge 1 and sends one word a cycle, so with ``wear_ready``
high the wear output takes the last word at edge 260 and the port takes it at edge 261.
``rec_ready`` low delays the record.

The refiner ends its busy state and ``refiner_enable`` when it hands the last word to the wear
output. The refine stage ends later, when buffer control sees the wear output's ``record_sent``
after the last word has been taken at the port, because up to two words can still wait in the wear
output (Buffer control, section Normal operation).

Placement
---------

The three pose multipliers (``u_pose_common``, ``u_pose_y`` and ``u_pose_z``) and the bank select
that feeds the interpolators should be placed between ``u_dist_even`` and ``u_dist_odd``. Each
bank's two read ports and the four address registers then stay within reach of the same stage, and
the distance-grid read data reaches the node capture stage (e + 12) in one cycle from the capture
registers beside the macros.

Clocks and reset
----------------

``refiner_enable`` rises at edge 0 and falls at the edge at which the wear output takes the last
record word. The datapath clock therefore gets its first edge at edge 1 and its last one at that
final edge, runs only during a refine and stops in blanking. The control registers, the pass
and FIFO counters and ``rec_valid`` are reset by ``rst_n``. Datapath registers have no reset,
because every one of them is written before it is read in each refine.

NOMINAL is read at edge 1, DIST_ORIGIN once per pass and PIVOT_MIN once per solve. You should
change them only while the engine is stopped, or the record of the profile being refined mixes old
and new values.

The reference model is ``refine()`` in ``model/gn_refiner.py``, and ``model/test_gn_refiner.py``
checks it on a synthetic rail head.
