Resampler
=========

The resampler turns the mapped points of one profile into 256 targets spaced evenly along the
profile's arc. It measures each segment between consecutive bright points, accumulates arc length,
counts the targets that lie before each point, places target k at arc k x h from the first bright
point, and interpolates the target's position on its segment. For each target it then forms the
tangent angle from the chord between its neighbours and the curvature from the angle step to the
previous target. Points go to words 0 to 255 of the fill buffer, and angle and curvature to words
256 to 511.

The module ``rpe_resampler`` holds the input register, the profile control, the arc accumulator, the
target generator, the interpolation, the curvature stages and the write port. It contains six
submodules:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_length_cordic``
     - ``rpe_resampler_length_cordic``
     - segment length, 8 iterations, one stage each
   * - ``u_arc_divider``
     - ``rpe_resampler_arc_divider``
     - target count of each point, 8 quotient bits, two per stage
   * - ``u_fifo``
     - ``rpe_resampler_fifo``
     - 32-segment FIFO between the target count and the target generator
   * - ``u_divider``
     - ``rpe_resampler_divider``
     - interpolation fraction, 12 quotient bits, two per stage
   * - ``u_angle_cordic``
     - ``rpe_resampler_angle_cordic``
     - chord angle, 14 iterations, two per stage
   * - ``u_scale``
     - ``rpe_resampler_scale``
     - reciprocal of the spacing for the curvature, once per profile

Every stage has a fixed latency. The only stall is at the target generator, which emits at most one
target every two cycles, because each target needs two buffer words. Only segments that hold a
target are queued for it in the segment FIFO. The others are measured and counted on the way and
then dropped, so columns without a target cost the generator no cycles. Everything after the
generator uses its spacing: each stage of the divider and of the angle CORDIC holds an operation
for two cycles and takes one iteration in each, and the interpolation passes y and z through the
same multipliers one cycle apart.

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
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low, asserts and releases on a clock edge
   * - ``settings``
     - in
     - ``settings_t``
     - register settings. Only ``spacing`` is used, sampled when a profile opens.
   * - ``mp_valid``, ``mp_y``, ``mp_z``, ``mp_bright``
     - in
     - 1, 16, 16, 1
     - mapped point: world y and z (signed, 1/64 mm) and intensity at or above THRESHOLD
   * - ``mp_open``
     - in
     - 1
     - with the first point of a new profile
   * - ``mp_close``, ``mp_incomplete``, ``mp_order_err``
     - in
     - 1, 1, 1
     - close of the open profile, with its flags
   * - ``fill_open``
     - out
     - 1
     - a profile opens. Asserted one cycle after ``mp_open``.
   * - ``fill_grant``
     - in
     - 1
     - in the ``fill_open`` cycle: a buffer was given to the profile
   * - ``fill_buffer``
     - in
     - 2
     - granted buffer. Not used inside, because the top routes the writes.
   * - ``fill_close``
     - out
     - 1
     - the granted profile closes. Asserted one cycle after ``mp_close``.
   * - ``fill_n_valid``
     - out
     - 9
     - with ``fill_close``: targets with both words written, 0 to 256
   * - ``fill_flags``
     - out
     - 3
     - with ``fill_close``: {order_err, overrun, incomplete}
   * - ``wr_en``, ``wr_addr``, ``wr_data``
     - out
     - 1, 9, 32
     - buffer write, taking effect at the end of the cycle in which it is presented

The ``mp_*`` inputs are registered at the input, so every decision on a point is made one cycle
after it is on ``mp_*``. ``fill_open`` and ``fill_close`` come from that register, one cycle after
``mp_open`` and ``mp_close``. A profile that is not granted is ignored until the next
``mp_open``, and its close gives no ``fill_close``.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - point y, z
     - signed 16 bits
     - 1/64 mm
   * - segment and chord deltas
     - signed 17 bits
     - 1/64 mm
   * - segment length L, target offset o
     - unsigned 19 bits
     - 1/256 mm
   * - arc A
     - unsigned 27 bits, bit 26 sticky
     - 1/256 mm
   * - spacing h
     - unsigned 16 bits, 0 acts as 1
     - 1/64 mm
   * - interpolation fraction t
     - unsigned 12 bits
     - 2^-12
   * - angle
     - 16-bit binary angle
     - 2^-16 turn, 0 along +y, 16,384 along +z
   * - curvature
     - signed 8 bits, saturated to -128 and 127
     - 2^-12 turn per mm

Right shifts of signed values are arithmetic, so they round towards minus infinity unless a
rounding term is named.

Segment length
--------------

Only points with ``mp_bright`` high are used. For each such point p after the profile's first
bright point, the segment from the previous bright point has deltas dy and dz. The vectoring
CORDIC measures it as follows.

1. Fold into the right half plane. If dy < 0, take x = -dy, y = -dz and an angle of half a turn,
   otherwise x = dy, y = dz and an angle of 0. Shift x and y left by 4 guard bits. They are held
   as signed 23-bit values.
2. Run 8 iterations, i = 0 to 7. With r(v, i) = v for i = 0 and (v + 2^(i-1)) >> i otherwise:
   if y >= 0, then x += r(y, i), y -= r(x, i) and angle += a(i);
   if y < 0, then x -= r(y, i), y += r(x, i) and angle -= a(i).
   The length CORDIC keeps no angle, and a(i) is given below.
   Both updates use the values before the iteration.
3. Remove the gain K8 = 1.6467435 and the guard bits:
   L = (x x 79,595 + 2^18) >> 19, where 79,595 = round(2^17 / K8). L is in 1/256 mm.

The first bright point of a profile gets L = 0. Each bright point then carries its y, z and L to
the arc stage.

Target count
------------

With H = 4h, the arc stage keeps A = S + H - 1, where S is the arc from the profile's first bright
point. A is set to H - 1 when a profile opens, and each bright point adds its L. Bit 26 of A is
sticky, so an arc past 2^26 stays past the last target.

The target count divider then finds, for each bright point, the number of targets before it,
c = floor(A / H) = ceil(S / H), and the remainder R = A - c x H, by restoring division with two
quotient bits per stage. A point with A >= 256 x H, or with bit 26 of A set, lies beyond the last
target, and its c is 256.

The segment that ends at a bright point holds targets c' to c - 1, where c' is the count of the
previous bright point (0 for the first). A segment with c > c' is queued in the segment FIFO with
its start point, its end point, L and the offset of its first target from its start,
o = H - 1 - R', where R' is the previous bright point's remainder. A segment with c = c' holds no
target and is not queued. No segment after the one that holds target 255 is queued, because every
later point has c = 256 as well.

Target placement
----------------

The target generator takes the segment at the head of the FIFO with its offset o, and keeps the
index k of the next target, which starts at 0. Target k lies on this segment at fraction
t = floor(o x 2^12 / L). The target is emitted, k and o advance by 1 and H, and if the new o has
reached L the segment is popped and the next one is taken with its own offset.

So target k lies at arc k x h from the first bright point, and a segment owns the targets in
[start, end) of its arc. Every segment at the head holds at least one target. The generator stops
emitting after target 255 and pops that segment in the next cycle. The division is a restoring
division.

The target point is interpolated with round half up:
y = y0 + ((t x (y1 - y0) + 2^11) >> 12), and z in the same way, where (y0, z0) is the segment's
start and (y1, z1) its end.

Angle and curvature
-------------------

The tangent angle of target k is the angle of the chord from target k - 1 to target k + 1, found
by the second CORDIC. It folds the chord (dy, dz) as the length CORDIC does, but adds no guard
bits. Instead it shifts x and y left by s = 16 - bitlength(x | m), where m is y for y >= 0 and
~y otherwise, because the angle does not depend on the length and short chords would otherwise
lose precision. It then runs 14 iterations as in step 2 above, on signed 19-bit x and y. The
angle is held with 4 fraction bits (20 bits, modulo one turn), and
a(i) = round(atan(2^-i) x 2^20 / 2 pi). For i = 0 to 13 these are 131,072, 77,376, 40,884,
20,753, 10,417, 5,213, 2,607, 1,304, 652, 326, 163, 81, 41 and 20.

The output angle is (angle + 8) >> 4, modulo 2^16. Target 0 uses the chord from target 0 to
target 1.

The curvature of target k is the angle step to target k - 1, wrapped into a signed 16-bit value
d, scaled by 4/h and saturated. Target 0 gets curvature 0. The scale is formed once per profile
from h: e is the bit length of h (1 to 16), the normalized spacing is h << (16 - e), and
R = floor(2^23 / (h << (16 - e))), which lies in 128 to 256. Then

    curvature = saturate((((d x R) >> (4 + e)) + 1) >> 1)

which is round(4 d / h) to within 1%. A radius of 13 mm gives a curvature of about 50, and the
value saturates below a radius of about 5 mm.

Buffer writes
-------------

The write port takes one word a cycle. Target k causes up to three words:

.. list-table::
   :header-rows: 1

   * - Word
     - Address
     - Data
     - Priority
   * - point of target k
     - k
     - {y, z}
     - first
   * - final angle word of target k - 1, for k >= 1
     - 256 + k - 1
     - {angle, curvature, 8'h01}
     - second
   * - provisional angle word of target k, for k >= 1
     - 256 + k
     - {angle of the chord from k - 1 to k, its curvature, 8'h01}
     - third

The final chord of target k - 1 is issued to the angle CORDIC in the cycle that target k arrives.
The provisional chord of the newest target is issued in the first cycle after that in which no
chord was issued the cycle before and no target arrives in that cycle or the next. A target that
arrives first cancels it. The CORDIC therefore takes a chord at most every other cycle.

A final angle word waits at most one cycle for the port. A provisional word waits for a cycle with
nothing else to write, and is dropped when the final word of the same target arrives first. A later
final word always overwrites it. This is how the last target gets its one-sided chord: the newest
target always gets a provisional word once the targets pause, and only a following target replaces
it. Target 255 keeps its provisional word, because targets past 255 are not emitted. A profile with
a single target has no angle word, so its ``n_valid`` is 0.

Angle words are written in index order, and a target's angle word is always written after its
point word. ``n_valid`` is therefore the index of the last angle word written, plus one.

Timing
------

Cycle a is the cycle in which a point is on ``mp_*``, and cycle g the cycle in which the generator
emits a target.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - bright point accepted
     - a + 1
   * - segment length
     - a + 13
   * - arc A
     - a + 14
   * - target count, and the segment queued or dropped
     - a + 18
   * - earliest emission of a target on that segment
     - a + 20
   * - point word on ``wr_*``
     - g + 18
   * - final angle word of target k - 1 ready
     - g + 37, on ``wr_*`` at g + 38 or g + 39
   * - provisional angle word of target k ready
     - g + 39 at the earliest, on ``wr_*`` at g + 40

While segments wait in the FIFO, the generator emits a target every two cycles, so a segment that
holds T targets keeps it busy for 2T cycles. When the generator has no backlog, the last word of a
profile is written about 45 cycles after its last point, well inside the 176 cycles to its close.

Profile limit
-------------

One column reaches the resampler each cycle and the generator takes two cycles a target, so the
resampler keeps up with half a target a column. The segment FIFO absorbs bursts above that rate.
The steepest profile that it supports in general holds, over every window of W consecutive columns,
at most (W + 31) / 2 targets. Such a profile meets the exact condition below, because the 33 target
columns after any run take at least 33 cycles to arrive.

A column is a target column when the segment that ends at its point holds a target. Dark columns
never are. The exact condition for a profile to be free of overrun, which admits single jumps far
larger than that burst, is as follows. Take every run of target columns, from target column i to
target column m, and let T be the targets that the run holds. The 33rd target column after m must
come at least 2T + 1 cycles after column i. The generator needs 2T cycles for the run, and the 32
target columns after m wait in the FIFO until it has finished. Cycles are counted on ``mp_*``, so
with one point a cycle they are columns. A profile that meets the condition for every run is
never flagged overrun. A profile that breaks it for some run is flagged, unless a column 0 closes the
profile before the segment that would find the FIFO full is queued. That segment is queued 18 cycles
after its column (section Timing), so a column 0 on ``mp_*`` 17 cycles or less after that column
leaves the profile unflagged, because no segment finds the FIFO full.

The test rail and camera (Engine model and test cases, section Test scene) set how steep a real
profile is. The 2,048 columns span about 72 mm, or 0.035 mm a column. A surface at an angle phi to
the columns gives 0.035 / cos(phi) mm of arc a column, so at h = 0.39 mm the crown holds about 0.1
target a column and the gauge face about 0.17. Only where the head turns away from the camera, at
the field side of the crown and near the lower head corner, does the arc a column grow towards half
a target, and the densest 16 columns of the scene hold 9 targets. Gaps of dark columns cost little,
because the segment across a gap holds no more targets than the hidden arc would have, and the
gap's columns give the generator time for them. The condition fails for a jump between adjacent
columns that is large against the FIFO, such as an outlier far from the rail or a step to another
surface.

SPACING must lie between 25 and 64 (0.39 to 1.0 mm) for the rail. At the lower end, 256 targets
cover the scene's visible profile, which is up to about 100 mm of arc. At the upper end, the gauge
corner of radius 13 mm, which turns through 74 degrees over 16.8 mm of arc, still holds 16 targets,
so its curvature of about 50 forms a plateau several targets wide in the signature. Larger spacings
only make a profile less steep.

The FIFO holds 32 segments so that a jump of 64 spacings between adjacent columns is absorbed
anywhere on the scene's profile at SPACING 25. That is as large as any jump that the close still
writes whole at the end of a profile (59 spacings, see below), rounded up. The model's self-test
measures the condition on eight profiles of the scene at poses up to 3 degrees and 8 mm from the
nominal, and requires at least 128 cycles to spare for every run, the time that a jump of 64
spacings takes. It finds 158 cycles. On the same profiles a FIFO of 24 segments would leave 105
cycles and one of 16 segments 54.

Close and abandonment
---------------------

The close reaches ``mp_close`` in cycle c, 176 cycles after the profile's last point (the
receiver's CLOSE_TIMEOUT) or with the next profile's first point. ``fill_close`` is asserted in
cycle c + 1 with ``fill_n_valid`` and ``fill_flags``. Writes presented on ``wr_*`` up to cycle c are
kept and counted. No write is presented in cycle c + 1 or later, because ``wr_en`` is suppressed
from the ``mp_close`` cycle on. At the end of cycle c + 1 every stage, the segment FIFO and the
write port are cleared, so targets not yet written are abandoned and the next profile starts empty.
This holds when the next profile's ``mp_open`` comes in the same cycle as ``mp_close``. A profile
whose last segments hold many targets is then cut short, but its backlog never reaches the next
profile, which cannot be flagged overrun for it.

With the close at CLOSE_TIMEOUT, every word of a profile that is not overrun is written exactly when
each run of target columns from target column i to the profile's last target column, holding T
targets, has 2T <= W + 117, where W counts the cycles from column i to the profile's last point,
both included. A run that starts the generator at target column i has it emit the run's last target
18 + 2T cycles after column i, and that target's last word is written 40 cycles after its emission,
so 2T may exceed W - 1 by 176 - 18 - 40 = 118. A final jump of 59 spacings after a sparse profile
is written whole, and one of 60 loses its last angle word.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - segment FIFO full (32 segments waiting) when a segment that holds a target is queued
     - the segment and every later one of the profile are dropped, the targets queued before it are
       written as usual, and the profile is flagged overrun
   * - more than 256 targets fit the profile
     - targets past 255 are not emitted, and no segment after the one that holds target 255 is
       queued
   * - two consecutive bright points at the same position
     - the segment has L = 0 and holds no target
   * - SPACING 0
     - acts as 1
   * - ``fill_grant`` low
     - the profile is ignored, with no writes and no ``fill_close``
   * - fewer than two bright points
     - no target, ``n_valid`` 0

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Reset
     - Contents
   * - input register (``in_*``)
     - ``rst_n`` for valid and markers
     - ``mp_*`` of the last cycle
   * - ``active``, ``overrun``, ``n_valid``
     - ``rst_n``
     - granted profile open, its overrun flag, angle words written
   * - pipeline valid bits, FIFO pointers, ``count_previous``, generator state, scale state
     - ``rst_n``, and cleared at every open and close
     - control
   * - ``arc``
     - set to H - 1 at every open
     - arc A
   * - FIFO storage, CORDIC, divider, target count, interpolation and curvature data
     - none
     - datapath
   * - ``wr_en``
     - ``rst_n``
     - write enable
   * - ``wr_addr``, ``wr_data``
     - none
     - write address and data

Resets
------

``rst_n`` clears every control register, so an open profile ends without a ``fill_close`` and
nothing is written until the next ``mp_open``. The datapath registers, the FIFO storage and the
write address and data keep their values, and no output depends on them until new data has
reached them.

Reference model
---------------

The function ``simulate`` in the model's ``resampler`` module takes the mapped points of one
profile as (y, z, bright), the cycle in which each is on ``mp_*``, h and the cycle of
``mp_close``. It returns every write with its cycle, ``n_valid``, the overrun flag and the most
segments that the FIFO held, and the RTL matches it cycle for cycle. ``resample`` returns the
buffer contents from the same run. The model covers every input sequence that the mapper can send,
one profile at a time, because every open and close clears the unit.

The unit testbench ``resampler_tb`` reads stimulus and expected writes that
``tb/unit/resampler_vectors.py`` builds with the model, and compares every write, its cycle and
every close. Its profiles include a straight line, a circle arc, random walks with dark points
and gaps, long final segments closed normally and by the next profile at once, a segment FIFO
overrun after a long dark run, two jumps of 40 spacings 500 columns apart, a burst that fills the
FIFO exactly at the limit and one that overruns it one cycle past, final jumps of 59 and 60
spacings, a profile that is not granted, SPACING 0 and 4,000, one and two bright points, an
all-dark profile, the corners of the coordinate range and profiles closed a few cycles after their
last point.
