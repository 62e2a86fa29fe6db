Correlation search
==================

The correlation search finds where a measured profile lies along the rail type's design signature
and how far it is rotated. It compares the 256 measured targets of a filled profile buffer with
8 x LANES candidate offsets into the 512-sample signature, keeps the offset with the largest
curvature correlation as ``o_star``, and divides that offset's summed angle difference by
``n_valid`` to give the initial rotation ``theta0``. The module ``rpe_corr_search`` holds the
control, the signature window, the result scan and the divider on the free core clock. Its LANES
instances of ``rpe_corr_lane`` run on the gated clock of ``u_cg_lanes``.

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
   * - ``lanes_clk``
     - in
     - 1
     - lane clock, gated by ``lanes_enable`` in ``u_cg_lanes``
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low
   * - ``settings``
     - in
     - ``settings_t``
     - N_MIN and SEARCH_BASE are used, both taken in the ``search_start`` cycle
   * - ``run``
     - in
     - 1
     - CONTROL.run
   * - ``search_start``
     - in
     - 1
     - one-cycle pulse that starts a search, ignored while a search runs
   * - ``search_n_valid``
     - in
     - 9
     - targets written in the buffer, taken with ``search_start``
   * - ``prof_rd_en``, ``prof_rd_addr``
     - out
     - 1, 9
     - profile buffer read, words 256 to 511
   * - ``prof_rd_data``
     - in
     - 32
     - read data, three cycles after the address
   * - ``sig_rd_en``, ``sig_rd_addr``
     - out
     - 1, 9
     - signature read
   * - ``sig_rd_data``
     - in
     - 32
     - read data, two cycles after the address
   * - ``lanes_enable``
     - out
     - 1
     - enable of ``u_cg_lanes``
   * - ``search_done``
     - out
     - 1
     - one-cycle pulse, results valid from this cycle
   * - ``o_star``
     - out
     - 9
     - best offset, the signature sample aligned with target 0
   * - ``theta0``
     - out
     - 16
     - mean angle difference at ``o_star``, binary angle
   * - ``few_points``
     - out
     - 1
     - the search was skipped for too few targets

``o_star``, ``theta0`` and ``few_points`` are registers. They change only in the cycle in which
``search_done`` is high and hold their values until the next ``search_done``. A core reset clears
them to zero.

Search window
-------------

The window holds 8 x LANES offsets, covered in eight passes. In pass p (0 to 7), lane j (0 to
LANES - 1) works on the offset

    offset = (SEARCH_BASE + p x LANES + j) mod 512

and compares target k (0 to 255) of the profile with signature sample (offset + k) mod 512. A pass
takes 256 steps, one target per step, so the eight passes take exactly 2,048 steps.

A shift register of LANES signature samples feeds the lanes. In step k of pass p it holds samples
SEARCH_BASE + p x LANES + k to SEARCH_BASE + p x LANES + k + LANES - 1, and lane j takes entry j.
The register advances one sample a step, so the search reads one profile word (256 + k) and one
signature word per cycle. A second window register copies the shift register in step LANES of
each pass, when it holds the first LANES samples of the next pass, and loads it back after step
255, so passes 1 to 7 need no priming.

The window for pass 0 is primed while the search is idle. Whenever ``run`` is high, no search runs
and the window does not hold samples SEARCH_BASE to SEARCH_BASE + LANES - 1, the search reads them
(LANES reads in LANES + 2 cycles). This happens after a core reset, when ``run`` rises, when
SEARCH_BASE changes and after every search, which uses up the window. While ``run`` is low and no
search runs, the window is marked stale, because the signature table may be written then. A
search that finds the window primed starts its first pass at once. Priming ahead matters because
every cycle between the fill close and the first lane cycle moves the lanes' 2,050 cycles further
into the next line's blanking, where the lanes must be stopped.

Lane arithmetic
---------------

Target k contributes to a lane only when k < ``n_valid``. For each contributing target the lane
adds two terms, each into a 24-bit signed sum:

* the curvature product (measured curvature times signature curvature, both signed 8 bit)
* the angle difference (signature angle minus measured angle, a 16-bit subtraction that wraps like
  a binary angle and is read as signed)

Neither sum can overflow, because 256 terms of at most 2^15 in magnitude fit 24 bits. The lane
pipeline is two stages, product and difference first and the accumulation second. The step after
the last of a pass moves both sums into result registers and starts the next pass's sums, so no
cycle is lost between passes. A ninth, empty step moves the last pass out.

Best offset and rotation
------------------------

After each pass the result scan reads the lanes' result registers, one lane a cycle, in order of
j. Over the whole search it keeps the candidate with the largest curvature sum. Candidates arrive
in order of p x LANES + j, and a later candidate replaces the best only when its sum is strictly
larger, so a tie goes to the lowest offset counted from SEARCH_BASE. Where the window does not
wrap past 511, this is the lowest offset.

The best candidate's angle sum is divided by ``n_valid`` in a sequential divider, one quotient bit
a cycle over 24 cycles, on magnitudes. The quotient takes the sign of the angle sum, so the
division truncates toward zero (-7 / 3 gives -2). Because each term lies between -32,768 and
32,767, the quotient does too and fits ``theta0`` without saturation.

Timing
------

Cycle 0 is the cycle in which ``search_start`` is high. For a search that finds the window primed,
every cycle below is fixed.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycles
   * - ``prof_rd_en`` high, 2,048 reads
     - 2 to 2,049
   * - ``sig_rd_en`` high, 2,048 reads
     - 4 to 2,051
   * - ``lanes_enable`` high, 2,050 cycles
     - 6 to 2,055
   * - ``search_done`` high
     - LANES + 2,084 (2,092 at LANES = 8)

``lanes_enable`` covers the 2,048 steps, the empty step and the last accumulation, and is low in
every other cycle. The lanes need no clock outside it, because each pass starts by loading its
sums instead of adding to them. At LANES = 12 the search finishes in cycle 2,096, inside the
2,250 cycles after which the buffer passes on to the refine.

A start that finds the window stale (``run`` low before it, or SEARCH_BASE changed in the last
LANES + 3 cycles) is held until the window is primed for the SEARCH_BASE taken at the start. Every
event above then moves later by the same amount, at most 2 x LANES + 8 cycles. In continuous
streaming this never happens.

The profile reads address words 256 + k in order, once per pass. In step k of pass p the signature
read returns sample SEARCH_BASE + (p + 1) x LANES + k. All addresses wrap at 512.

Skipped search
--------------

A search with ``n_valid`` below N_MIN, or below 3 whatever N_MIN holds, is skipped. ``search_done``
is then high in cycle 1 with ``o_star`` = SEARCH_BASE, ``theta0`` = 0 and ``few_points`` = 1. The
profile buffer is not read and ``lanes_enable`` stays low.

Resets
------

A core reset during a search stops it at once. The read enables and ``lanes_enable`` fall with
the reset, and no ``search_done`` follows. The window is primed again once the reset ends, and the
next ``search_start`` starts a new search normally.

Reference model
---------------

The function ``search`` in the model's ``corr_search`` module gives ``o_star``, ``theta0`` and
``few_points`` for a buffer, ``n_valid``, a signature, SEARCH_BASE, N_MIN and LANES. The RTL
matches it bit for bit.
