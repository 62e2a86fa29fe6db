Mutation check
==============

``make mutants`` runs the sign-off command's mutation check against the twelve testbench runs. On
the RTL with LANES = 4 it now catches 29 of the 30 mutants drawn over all modules (at least 26
needed) and 18 of the 20 drawn in control logic (at least 14 needed). The first run, before the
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

.. list-table:: Survivors
   :header-rows: 1

   * - Mutant
     - Change
     - Why it survives
   * - 1 (all)
     - ``rpe_gn_refiner.sv``: a bit of the 0 that clamps a target below the distance grid's low
       edge in v
     - The grid's bottom rows only see the rail's web, where the vertical gradient is zero, so no
       target of the generated cases leaves the grid downwards between the fifth iteration and
       the final pass. A case would need a second distance table.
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
