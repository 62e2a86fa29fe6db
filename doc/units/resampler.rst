Resampler
=========

The resampler turns the mapped points of one profile into 256 targets spaced evenly along the
profile's arc. It measures each segment between consecutive bright points, accumulates arc length,
places target k at arc k x h from the first bright point, and interpolates the target's position on
its segment. For each target it then forms the tangent angle from the chord between its neighbours
and the curvature from the angle step to the previous target. Points go to words 0 to 255 of the
fill buffer, and angle and curvature to words 256 to 511.

The module ``rpe_resampler`` holds the input register, the profile control, the target generator,
the interpolation, the curvature stages and the write port. It contains five submodules:

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_fifo``
     - ``rpe_resampler_fifo``
     - 64-point skid FIFO between the segment length and the target generator
   * - ``u_length_cordic``
     - ``rpe_resampler_length_cordic``
     - segment length, 8 iterations, one stage each
   * - ``u_divider``
     - ``rpe_resampler_divider``
     - interpolation fraction, 12 quotient bits, two per stage
   * - ``u_angle_cordic``
     - ``rpe_resampler_angle_cordic``
     - chord angle, 14 iterations, two per stage
   * - ``u_scale``
     - ``rpe_resampler_scale``
     - reciprocal of the spacing for the curvature, once per profile

Every stage has a fixed latency. The only stall is at the target generator, which waits while a
segment emits several targets, and points arriving meanwhile wait in the skid FIFO. The generator
emits at most one target every two cycles, because each target needs two buffer words. Everything
after it uses that spacing: each stage of the divider and of the angle CORDIC holds an operation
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
   * - segment length L, arc offset
     - unsigned 19 bits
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

The first bright point of a profile gets L = 0. Every bright point enters the skid FIFO with its
y, z and L.

Target placement
----------------

The target generator keeps the arc offset o of the next target from the start of the current
segment, and the index k of the next target. Both start at 0. With H = 4h, for the segment at the
head of the FIFO with length L:

* If o >= L, the segment holds no further target. It is popped and o becomes o - L.
* If o < L, target k lies on this segment at fraction t = floor(o x 2^12 / L). The target is
  emitted, k and o advance by 1 and H, and if the new o has reached L the segment is popped and o
  becomes o + H - L.

So target k lies at arc k x h from the first bright point, and a segment owns the targets in
[start, end) of its arc. The generator stops emitting after target 255 and then pops one segment
per cycle. The division is a restoring division.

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
   * - point accepted into the skid FIFO, or dropped
     - a + 1
   * - segment length written, point usable by the generator
     - a + 14
   * - earliest emission of a target on that segment
     - a + 15
   * - point word on ``wr_*``
     - g + 18
   * - final angle word of target k - 1 ready
     - g + 37, on ``wr_*`` at g + 38 or g + 39
   * - provisional angle word of target k ready
     - g + 39 at the earliest

When the generator has no backlog, the last word of a profile is written about 40 cycles after
its last point, well inside the 176 cycles to its close. A final segment that spans many targets
takes two cycles a target, so about 68 targets fit before the close.

Close and abandonment
---------------------

The close reaches ``mp_close`` in cycle c, 176 cycles after the profile's last point (the
receiver's CLOSE_TIMEOUT) or with the next profile's first point. ``fill_close`` is asserted in cycle c + 1 with ``fill_n_valid`` and
``fill_flags``. Writes presented on ``wr_*`` up to cycle c are kept and counted. No write is
presented in cycle c + 1 or later, because ``wr_en`` is suppressed from the ``mp_close`` cycle on.
At the end of cycle c + 1 every stage, the skid FIFO and the write port are cleared, so targets
not yet written are abandoned and the next profile starts empty. This holds when the next
profile's ``mp_open`` comes in the same cycle as ``mp_close``. A profile whose last segments span
many targets is then cut short, but its backlog never reaches the next profile, which cannot be
flagged overrun for it.

Special cases
-------------

.. list-table::
   :header-rows: 1

   * - Case
     - Behaviour
   * - skid FIFO full (64 points waiting) when a bright point is accepted
     - the point is dropped as if it were dark, and the profile is flagged overrun
   * - more than 256 targets fit the profile
     - targets past 255 are not emitted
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
   * - pipeline valid bits, FIFO pointers, generator state, scale state
     - ``rst_n``, and cleared at every open and close
     - control
   * - FIFO storage, CORDIC, divider, interpolation and curvature data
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
``mp_close``. It returns every write with its cycle, ``n_valid`` and the overrun flag, and the RTL
matches it cycle for cycle. ``resample`` returns the buffer contents from the same run. The model
covers every input sequence that the mapper can send, one profile at a time, because
every open and close clears the unit.

The unit testbench ``resampler_tb`` reads stimulus and expected writes that
``tb/unit/resampler_vectors.py`` builds with the model, and compares every write, its cycle and
every close. Its profiles include a straight line, a circle arc, random walks with dark points
and gaps, long final segments closed normally and by the next profile at once, a skid FIFO
overrun, a profile that is not granted, SPACING 0 and 4,000, one and two bright points, an all-dark
profile, the corners of the coordinate range and profiles closed a few cycles after their last
point.
