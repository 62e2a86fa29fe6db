Mutation check
==============

``make mutants`` runs the sign-off command's mutation check against the twelve testbench runs. On
the RTL with LANES = 4 (commit 3a45552 and later) it catches 28 of the 30 mutants drawn over all
modules (at least 26 needed) and 17 of the 20 drawn in control logic (at least 14 needed). The first
run, before the cases for spacing extremes, back-to-back profiles, kept poses and the grid's top edge
were added, caught 24 of 30 and 16 of 20.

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
   * - 15 (all)
     - ``rpe_reset_sync.sv``: the ring reset's first stage stuck at 1, so the ring logic leaves
       reset one ring edge early
     - The bench accepts a packet that starts within about three ring cycles of the reset's end
       either way. A bench run that fixes the first ring edge at which a header is taken would
       catch it.
   * - 90 (control)
     - ``rpe_cal_mapper.sv``: the marker pipe loses its reset
     - Not visible with a legal reset: the pipe is 10 stages and the shortest core reset is 16
       cycles, during which zeros shift in.
   * - 98 (control)
     - ``rpe_corr_search.sv``: ``search_done`` stuck high on a skipped search
     - Not visible at the ports: buffer control copies the search results at the handoff, 2,250
       cycles after the start, when the real result has always arrived.
   * - 101 (control)
     - ``rpe_ring_node.sv``: the reply state left before the reply has gone out
     - Shows only when forwarded flits hold ``ring_out`` in the cycle that the reply becomes
       ready. A bench run that sends a read followed within a few idle slots by a long packet for
       another node would catch it.

The two bench runs named above are not written yet.
