Engine model and test cases
===========================

The engine model runs the unit models in pipeline order on a stream of stripe points and returns
the wear record of every profile, bit for bit, with the counters and the cycle bounds that the
testbench checks. It lives in ``model/rpe_model.py`` and uses only Python integers. The test cases
in ``tests/cases/`` are written by ``tests/gen_cases.py``, which builds a synthetic rail and camera
with NumPy and takes every expected word from the model.

Model
-----

``run(points, tables, settings, lanes)`` takes the points as (cycle, column, row, intensity), where
the cycle is the ``core_clk`` edge at which the point is captured at the stripe pins, counted from a
core reset. It hands each stage to its unit model as the table shows. Every closed profile is filled
and searched before the buffer rotation is worked out, because the refine of a profile with too few
points is shorter, and the rotation depends on when each refine ends.

.. list-table::
   :header-rows: 1

   * - Stage
     - Unit model
     - What the engine model passes
   * - receiver
     - ``stripe_rx.simulate``
     - the point stream. The engine model collects each opened profile with the capture cycles of
       its accepted points, its close cycle and its incomplete and order flags.
   * - calibration mapper
     - ``cal_mapper.map_point``
     - each accepted point, with its intensity compared against THRESHOLD
   * - resampler
     - ``resampler.resample``
     - the mapped points with their capture cycles and the close cycle. These keep their spacing
       through the receiver and the mapper, so the abandoned targets come out exactly.
   * - correlation search
     - ``corr_search.search``
     - the angle and curvature words of the buffer, SEARCH_BASE, N_MIN and LANES
   * - buffer rotation
     - ``buffer_ctrl.schedule``
     - the open and close cycles of every profile at the receiver's outputs (two cycles after the
       capture), the search time, and the edge at which each refine hands over its last record word
       (``gn_refiner.last_word_edge``). From that edge ``wear_tx.last_take`` in
       ``model/wear_tx.py`` gives the cycle in which the port takes the last word, and the refine
       ends in the next cycle. It returns which profiles are dropped, when each is searched and
       refined, and that last take.
   * - refiner
     - ``gn_refiner.refine``
     - the point words, ``n_valid``, ``o_star``, ``theta0``, the sequence and the flags known so far

The model builds the record from the refiner's results in the format of the interface document
(Sylph-RPE interface, section Wear stream) and stops with an error if the refiner's own words
differ. Profiles are numbered in the order they open, dropped profiles included, modulo 64.

The model is exact to the record words of every profile that is not dropped and to the drop
decisions, provided ``wear_ready`` is held high. It also counts the register counters by the rules in
the section Files below. Of the record words it places only the last one on its cycle. For each
record it gives the cycle of the profile's last accepted point, the cycle in which the port takes
the record's last word (``last_take``) and a deadline for that word:

* the last accepted point + 4,750 cycles, the latency that the requirements allow, or
* for a profile that had to wait for the search, its search start + 2,250 + 2,048 + 16 cycles, if
  that is later.

In the workload the model ends one record every 2,250 cycles, which is 40,000 profiles/s at 90 MHz,
and the last word of each record is taken 4,439 cycles after the last point of its profile with the
present unit models (``index.txt`` gives the figure for every record). The engine must show the same
interval, and every record within its deadline.

The expected records are computed for one value of LANES (8 unless you ask for another), because
the search window and therefore ``o_star`` depend on it.

Test scene
----------

The rail, camera and tables below were chosen for these tests. Their dimensions are plausible for a
flat-bottom rail but are not taken from any rail standard.

.. list-table:: Design head profile, gauge half (the field half is its mirror image)
   :header-rows: 1

   * - Piece
     - Shape
   * - crown
     - arc of radius 300 mm, 2 degrees from the top centre
   * - shoulder
     - arc of radius 80 mm, 11 degrees
   * - gauge corner
     - arc of radius 13 mm, down to the flank
   * - flank
     - line of 22 mm, widening 1 in 20 downwards
   * - lower head corner
     - arc of radius 5 mm
   * - underside
     - line of 12 mm at 1 in 4
   * - fillet
     - arc of radius 15 mm to the web
   * - web
     - vertical line, 300 mm

The design frame has its origin on top of the crown, y towards the gauge side and z upwards. The
head is 73.7 mm wide at its lower corners. The camera looks down from the gauge side at 35 degrees.
Its sensor maps to the laser plane through a perspective term (0.12), a radial distortion (4% at the
corners) and a small skew, and the 2,048 columns span about 72 mm. A column sees the first surface
along its line from the camera side, so the field-side flank is hidden. Columns that see no rail
report an intensity under 9 and a random row. Rail points get intensities from 140 to 230 and a row
noise of 0.05 pixel.

.. list-table:: Tables
   :header-rows: 1

   * - Table
     - Contents
   * - calibration grid
     - the camera mapping at each node, rounded to 1/64 mm. Bilinear lookup in it is within 0.03 mm
       of the camera mapping.
   * - distance grid
     - signed distance from each node to the closed design outline (negative inside) and its
       gradient, 64 for a unit gradient. DIST_ORIGIN is (-124, -232) mm, so the grid covers y from
       -124 to 124 mm and z from -232 to 16 mm.
   * - design signature
     - targets at spacing h along the design outline, with angle and curvature formed by the
       resampler model's own CORDIC and curvature functions. Sample 60 lies where column 0 of a profile
       at the nominal pose meets the rail.

A profile is made by removing wear from the design head, moving it by the pose and projecting it
into the sensor. The pose is the one the refiner should return, so a measured point p lies on the
worn head at R(theta) p + (ty, tz). The standard wear has two raised-cosine patches measured along
the outward normal: 0.6 mm deep and 24 mm wide centred at y = 6 mm on the running surface, and
1.5 mm deep and 12 mm wide centred at y = 31 mm on the gauge corner. A case may scale both.

.. list-table:: Register settings, unless the case list gives another value
   :header-rows: 1

   * - Register
     - Value
   * - THRESHOLD
     - 16
   * - SPACING
     - 25 (0.39 mm, so 256 targets cover about the 98 mm of visible profile)
   * - N_MIN
     - 16
   * - NOMINAL
     - (448, -1088), that is (7, -17) mm
   * - SEARCH_BASE
     - 72 - 4 x LANES, so the window is centred on sample 72
   * - PIVOT_MIN
     - 16
   * - DIST_ORIGIN
     - (-7936, -14848)

Cases
-----

Each case starts from a core reset. Points are sent at most one per cycle and never need more than
the eight credits that the front end holds.

.. list-table::
   :header-rows: 1

   * - Case
     - Profiles
     - What it checks
   * - workload
     - 10 at the 2,250-cycle cadence
     - random poses (up to 3 degrees and 8 mm from nominal) and wear (0.5 to 1.5 times the standard),
       one record every 2,250 cycles
   * - missing_2047
     - 2
     - the first closes by the 190-cycle rule and is flagged incomplete
   * - missing_0
     - 3
     - the second never opens, so its 2,047 points are order errors and it takes no sequence number
   * - duplicate
     - 2
     - column 1000 twice, so the first profile is flagged order
   * - tail_overrun
     - 3
     - columns 1400 to 2046 dark and column 2047 placed level with column 1399, past the end of the
       rail, so the last segment holds 56 targets. The next column 0 follows column 2047 at once and
       closes the profile while that segment is still being measured, so none of its targets is
       written (n_valid 153 of 209). The second profile starts empty and is not flagged overrun.
   * - fifo_overrun
     - 2
     - column 50 sees a stray reflection 900 rows off the rail. The jumps to it and back hold 87
       targets each, so the 32 target columns that follow fill the segment FIFO, and the profile
       breaks the specification's limit (Resampler, section Profile limit) by 125 cycles. It is
       flagged overrun and ends at the last target queued before the full FIFO (n_valid 219). The
       second profile is not flagged.
   * - burst
     - 7
     - six profiles of every third column, 700 cycles apart, then a full profile. Three of the six
       are dropped.
   * - few_points
     - 4
     - all dark, one bright point, two bright points, then a full profile
   * - edges
     - 4
     - columns 0 and 2047 on the rail, rows near 0, and two sweeps from corner to corner over rows 0
       to 0xFFFF
   * - off_grid_part
     - 1
     - NOMINAL ty 110 mm off, so part of the targets lies outside the distance grid
   * - off_grid_all
     - 1
     - NOMINAL ty 200 mm off, so every target lies outside it
   * - fine_spacing
     - 2
     - SPACING 6, under 8 units, so the curvature scale takes its shortest shift. The spacing lies
       far below the specification's 25, and the second profile is flagged overrun (n_valid 61).
   * - back_to_back
     - 12
     - four groups of three profiles with no blanking. The second profile's column 0 comes 3 cycles
       after a bright column 2047, so the last segments are still being measured. The third profile
       is dark and opens 9, 14, 21 or 30 cycles after the second one's last point, while its last
       chords are still in the angle pipeline. Nothing of a closed profile may reach the next one,
       so the dark profile keeps n_valid 0.
   * - coarse_spacing
     - 1
     - SPACING 2048 (32 mm) and N_MIN 3, so the profile has three targets and the curvature scale
       takes its longest shift
   * - pose_kept
     - 2
     - crown points only and PIVOT_MIN 0xFFFF. Every solve is then singular, so the record keeps the
       search's angle. SEARCH_BASE is moved until the first profile's best offset lies in lane 2 of
       the second pass.
   * - grid_top
     - 1
     - a straight sweep with NOMINAL (18, -36) mm, which does not converge. 170 targets that were
       inside the distance grid in pass 5 lie past its top edge in the final pass and read the edge
       cell.
   * - grid_low
     - 3
     - a second distance table (``dist_low.hex``) with DIST_ORIGIN (-40, -60) mm, so that the head
       lies in the grid's lower left corner, and NOMINAL (30, -20) mm. A rail profile is fitted in
       it, then a rising and a level straight sweep whose fits do not converge. In the final pass
       43 valid targets of the rising sweep lie past the grid's left edge and 35 of the level sweep
       past its bottom edge, and read the edge cell. The table must be written over the ring with
       the engine stopped, so the testbench runs this case in a test of its own, not in the edges
       run.
   * - two_jumps
     - 1
     - a rail profile whose columns 600 to 1099 are shifted off the rail, so that the segments ending
       at columns 600 and 1100 hold 40 targets each, 500 columns apart. The segment FIFO holds at
       most 9 segments, the profile is not flagged overrun, and all 256 targets are written.
   * - fifo_limit
     - 2
     - two synthetic stripes, dark but for a burst. A bright column is followed by a jump of 64
       targets, then 32 columns of one target each, which fill the segment FIFO to 32. In the first
       profile the next target column comes 129 columns after the jump, exactly at the
       specification's limit, so no segment is lost and all 105 targets are written. In the second
       it comes 128 columns after the jump, one cycle past the limit, so it finds the FIFO full and
       the profile is flagged overrun with n_valid 96.

Files
-----

Every hex file starts with a ``//`` line that says it is generated and by which command, followed by
one word per line, so ``$readmemh`` reads it directly. Word indices below count data lines only.

.. list-table::
   :header-rows: 1

   * - File
     - Width
     - Contents
   * - ``cal.hex``
     - 32
     - 1,024 calibration nodes in ring order, node index r x 32 + c
   * - ``sig.hex``
     - 32
     - 512 signature samples
   * - ``dist.hex``
     - 32
     - 1,024 distance nodes in ring order
   * - ``dist_low.hex``
     - 32
     - 1,024 distance nodes of the second table, used by grid_low alone
   * - ``points.hex``
     - 64
     - the points of every case, case after case
   * - ``expect.hex``
     - 32
     - the expected records of every case, 259 words each
   * - ``records.hex``
     - 32
     - two words per record: the cycle of its last accepted point, and its deadline
   * - ``index.hex``
     - 32
     - words 0 and 1 hold the number of cases and LANES, words 2 to 15 are zero, and case i is
       described by words 16 (i + 1) to 16 (i + 1) + 15
   * - ``index.txt``
     - text
     - each case with its purpose, true poses, registers, counters and the fields of its records

A point word holds the cycle in bits 63:40, the column in bits 34:24, the row in bits 23:8 and the
intensity in bits 7:0. Cycles count from the case's own cycle 0.

.. list-table:: Case descriptor in index.hex
   :header-rows: 1

   * - Word
     - Contents
   * - 0, 1
     - first point (index into points.hex) and number of points
   * - 2, 3
     - first record (number r, so its words start at 259 r) and number of records
   * - 4
     - run length: cycles after which every record has arrived
   * - 5 to 11
     - THRESHOLD, SPACING, N_MIN, NOMINAL, SEARCH_BASE, PIVOT_MIN and DIST_ORIGIN as register words
   * - 12
     - expected PROFILES in bits 31:16 and RECORDS in bits 15:0
   * - 13
     - expected DROPPED and ORDER_ERR
   * - 14
     - expected INCOMPLETE and OVERRUN
   * - 15
     - zero

The counters follow these rules: PROFILES counts opened profiles, DROPPED those dropped at their
column 0 or discarded while waiting for the search, INCOMPLETE those closed without column 2047,
and OVERRUN those that got a buffer and were flagged overrun.

To run a case, you load the tables once (they survive resets), reset the core, write the seven
registers, set CONTROL.run and send each point so that it is captured at its cycle. Hold
``wear_ready`` high, and compare every wear word in order.

Regenerating
------------

Run ``python3 tests/gen_cases.py`` from the repository root. It takes a few seconds and rewrites
every file in ``tests/cases/``. The profiles whose purpose is an overrun or a cut at the close are
also run through the resampler model on their own, and the generator stops if one of them no longer
gives the flag, the written targets or the FIFO fill that its case needs. ``index.txt`` lists these
figures on the lines that begin with ``resampler``. Add ``--lanes N`` for another lane count, or ``--out DIR`` to
write the files elsewhere. The output depends only on the unit models and the fixed seeds, so you
need to regenerate only after a model changes, and the change in ``expect.hex`` then shows what the
model change did to the records.

Self-test
---------

``python3 model/test_rpe_model.py`` fits six profiles at poses up to 3 degrees and 7 mm from the
nominal, first on an unworn head and then with the standard wear. For each it compares the fitted
pose with the true one and every valid point word with the true signed distance of its target.

.. list-table::
   :header-rows: 1

   * - Head
     - Pose limit
     - Worst pose error
     - Wear limit
     - Worst wear error
   * - unworn
     - 0.25 deg, 0.35 mm
     - 0.148 deg, 0.234 mm
     - 0.25 mm rms, 0.8 mm max
     - 0.188 mm rms, 0.672 mm max
   * - standard wear
     - 1.0 deg, 0.45 mm
     - 0.818 deg, 0.344 mm
     - 0.4 mm rms, 1.0 mm max
     - 0.348 mm rms, 0.875 mm max

Note that two effects limit these figures, neither of which the model can change. The bilinear
distance grid at 8 mm pitch is 0.28 mm rms and up to 0.83 mm off the true distance along the design
outline, with the worst error at the 5 mm lower head corners. Worn points also pull the
least-squares fit, mostly in rotation, because the crown is nearly circular. With the standard wear
the 1.5 mm of gauge-corner wear is reported as about 0.85 mm.

Limits of the cases
-------------------

The fits of the overrun profile in fifo_overrun, of the two sweeps in edges, of off_grid_part,
fine_spacing, pose_kept and grid_top, of the two sweeps in grid_low, of the shifted profile in
two_jumps and of the two stripes in fifo_limit are meaningless by design. Their records still follow
the model bit for bit. The cases never hold ``wear_ready`` low, and they never reset the engine or
clear CONTROL.run mid-stream.
