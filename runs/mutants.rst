Mutation check
==============

``make mutants`` runs the sign-off command's mutation check against the twelve testbench runs. On
the RTL with LANES = 4 it now catches all 30 mutants drawn over all modules (at least 26 needed)
and 18 of the 20 drawn in control logic (at least 14 needed). The first run, before the
cases for spacing extremes, back-to-back profiles, kept poses and the grid's top edge were added,
caught 24 of 30 and 16 of 20.

.. list-table:: Caught mutants
   :header-rows: 1

   * - Runs
     - All modules
     - Control logic
   * - first run
     - 24 of 30
     - 16 of 20
   * - with the added cases (commit 3a45552 and later)
     - 28 of 30
     - 17 of 20
   * - with ``ring_release`` and ``reply_forward``
     - 29 of 30
     - 18 of 20
   * - with ``grid_low`` and ``reset_request`` (commits c2f572f and 0c80c3f)
     - 30 of 30
     - 18 of 20
   * - reworked resampler, regenerated and steep-profile cases (commit 612df68)
     - 30 of 30
     - 17 of 20
   * - with ``spacing_write`` (commit 01a856a)
     - 30 of 30
     - 18 of 20

Mutants 15 and 101 survived the runs of the second row, because none fixed the ring edge at which
the node takes its first header after a ring reset, and none sent forwarded traffic behind a
request.
Two tests were added for them. ``ring_release`` sends a read whose header is sampled at each of the
first six ring edges after the reset and requires the first answer at the fourth edge, the number
that the interface document now gives (Sylph-RPE interface, Resets). ``reply_forward`` sends a
34-flit packet for another node one to three idle slots behind a read, so that forwarded flits hold
``ring_out`` when the reply becomes ready. The sign-off command accepts at most twelve runs, so they
follow ``reset_ring`` and ``ring`` in the same simulation (``+then=NAME``).

Both mutants now fail in the runs that carry the new tests. The check's own repeat of each mutant
(``mutants/runs/15.log`` and ``mutants/runs/101.log`` under its output folder) shows:

.. code-block:: text

    15,all,caught,"test=reset_ring,seed=3,then=ring_release"
    ERROR ring_release/3 core cycle 62599: read with its header at ring edge 3 after a ring reset answered, status 0

    101,control,caught,"test=ring,then=reply_forward"
    ERROR reply_forward/1 core cycle 106845: no reply to  read of registers word 0 in 400 ring cycles

The same faults applied to a copy of the RTL outside the repository fail the same way in the
simulator and in Verilator, and the unchanged runs ``+test=reset_ring +seed=3`` and ``+test=ring``
still pass on them, which is why they survived. The draw is unchanged by the new runs (the same 50
mutants at the same numbers). The check ran on four cores in 6 minutes 43 seconds, and the twelve
runs take 9.1 s in all in Verilator.

Mutant 1 (``rpe_gn_refiner.sv``, bit 5 of the 0 that clamps a target below the distance grid's
low edge in v, so that such a target reads half a millimetre above row 0) survived until the case
grid_low was added. The clamped position reaches a record word only for a target that is inside
the grid in the fifth iteration and outside it in the final pass. The first table's bottom edge
lies 232 mm below the crown, and no generated case moved a target out there. grid_low brings a second distance table (``dist_low.hex``) with DIST_ORIGIN (-40, -60) mm,
which puts the head in the grid's lower left corner. After a rail profile, a rising and a level
sweep whose fits do not converge take 43 valid targets past the grid's left edge and 35 past its
bottom edge in the final pass, and the engine model gives their edge-cell distances. The test
``grid_low`` writes the table over the ring with the engine stopped, runs the case from a core
reset, and follows ``late`` in the same simulation. The check's repeat of the mutant shows:

.. code-block:: text

    1,all,caught,"test=late,then=grid_low"
    ERROR grid_low/1 core cycle 137577: record of sequence 2 (case record 55) word 157: got 764003fe, expected 7640041a

Bit 5 of the same constant in the u clamp, which the draw does not hold, was applied to a copy of
the RTL outside the repository. It fails ``grid_low`` in the simulator at word 19 of the rising
sweep's record, and the edges run still passes on it.

``reset_request``, added at the same time, asserts a core reset in each core cycle after the last
flit of a six-word table read and write. It moves none of the figures, because no mutant of the
draw needed it. A node that refuses requests for two ring cycles longer after a core reset than
the interface document allows, applied to a copy of the RTL by hand, passes ``reset_core``,
``reset_cdc`` and ``reset_both`` and fails ``reset_request`` with either ring clock (``read as the
reset ends ... reply status 2``).

The draw is unchanged by the new runs. The check ran on four cores in 6 minutes 35 seconds, and
the twelve runs take 9.3 s in all in Verilator. With the new runs, ``--only design,bench``,
``--only coverage`` and ``--only mutants`` were run on the RTL: all twelve runs pass, and coverage
stays at 99.8% of lines and 99.1% of branches. The gate-level runs were not repeated.

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 90 (control)
     - ``rpe_cal_mapper.sv``: the marker pipe loses its reset
     - Not visible with a legal reset: the pipe is 10 stages and the shortest core reset is 16
       cycles, during which zeros shift in.
   * - 98 (control)
     - ``rpe_corr_search.sv``: ``search_done`` stuck high on a skipped search
     - Not visible at the ports: buffer control copies the search results at the handoff, 2,250
       cycles after the start, when the real result has always arrived.

With the two tests, ``signoff run --only lock,design,bench,coverage,mutants,gatesim --record`` on
the frozen layout passed every check: all twelve runs on the RTL, 29 of 30 and 18 of 20 mutants,
99.8% of lines and 99.1% of branches, and the 24 gate-level runs on the synthesized and routed
netlists.

Reworked resampler
------------------

The resampler was reworked to queue only segments that hold a target, in a 32-entry FIFO. Its new
text changed three mutants of the draw: mutant 9 (a count bit of the arc divider) and mutant 24 (bit 3
of the FIFO's write pointer stuck at 1 in its fill count) are caught, the first by the workload run
and the second by case fifo_overrun in the edges run. Mutant numbers in this record belong to the
draw of the run that they come from, and the numbers of the other mutants shifted with the new
draw. The check on the reworked RTL, with the cases regenerated and the steep-profile cases added,
passed with one new survivor in control logic:

.. code-block:: text

    note: survivor 104 (control): rtl/rpe_resampler.sv:102: u_resampler.in_open inverted as the
    condition of 'spacing <= spacing_next;', in the logic of u_resampler.spacing

The mutant reloads the spacing register in every cycle but the one in which a profile opens. Every
case writes SPACING before it sets CONTROL.run, so the register never changes while a profile is
open, and no run could tell the two apart. The test ``spacing_write`` changes SPACING from column 300
to column 1200 of a workload profile and writes it back before the next profile. A profile keeps
the spacing that it opened with (Resampler, section Ports), so every record must match the workload
case. It follows ``backpressure +seed=7`` in the same simulation. The check's repeat of the mutant
shows:

.. code-block:: text

    104,control,caught,"test=backpressure,seed=7,then=spacing_write"
    ERROR spacing_write/7 core cycle 141271: record of sequence 1 (case record 1) word 0: got 8101723c, expected 8101e04e

The same fault applied to a copy of the RTL outside the repository fails ``spacing_write`` in the
simulator, and the edges, workload and back-pressure runs still pass on it.

The steep-profile cases check the FIFO's depth directly. With the FIFO made one entry shorter in a
copy of the RTL, the profile of case fifo_limit that lies exactly at the limit is flagged overrun
and the edges run fails in the simulator (``fifo_limit: OVERRUN reads 2, expected 1``).

With the reworked resampler and all its cases, ``--only lock,design,bench,coverage`` and
``--only mutants`` were run on the RTL of commit 01a856a. All twelve runs pass, in 9.2 s in all in
Verilator, and coverage is 99.8% of lines and 99.3% of branches. The check ran on four cores in
6 minutes 40 seconds. The gate-level runs were not repeated.
