Release 1.0
===========

Release 1.0 of ``sylph_rpe`` is commit 94a8538. It delivers the base revision for the pilot cameras
and the timing ECO for the qualification, each with its database, GDS and hand-off views, signed off
to its own targets, and the list of the cells that the ECO touched (``eco-cells.csv``).

The run
-------

The release was built from a fresh clone of commit 94a8538 with no ``build`` folder, by one command
and then the read-back of the views:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record
    make read-views

``make signoff`` rebuilt synthesis, the layout, the views, the ECO and its views, ran the project's
own checks and then the whole sign-off of both revisions. It ended with exit status 0 after 4,680 s
(78 minutes) on this machine's 15 cores, and ``make read-views`` passed after it.

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    release: make signoff rc=0 in 4680 s
    release: make read-views rc=0

The clone stood outside the project's work area, where the sign-off finds no locked limits to
compare, so its lock check had nothing to judge (``there is no ../shared/lock, so nothing was
compared``). Every other check ran. The lock check passed in the closure sign-offs of the same design
(commit 4ebc41f), whose copies of the limits are those of this release. Each sign-off's verdict lines
are in ``excerpts/release-1.0.txt``. The figures that ``--record`` wrote equal those in
``signoff.csv`` to the last digit, and the DEF, netlist, parasitics and GDS of both revisions are
byte-identical to the closure build.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup at ss_100C_1v60 (func / shift)
     - +0.683 / +9.68 ns
     - +0.683 / +9.68 ns
   * - Hold at ff_n40C_1v95 (uncertainty)
     - +0.046 ns (40 ps)
     - +0.046 ns (60 ps)
   * - Worst transition at ss (limit)
     - 1.189 ns (1.5 ns)
     - 0.932 ns (1.0 ns)
   * - Power on the workload
     - 159.3 mW
     - 159.3 mW
   * - Static IR drop
     - 0.068%
     - 0.068%
   * - Cells after synthesis
     - 68,589
     - 68,589 and 83 added by the ECO
   * - Throughput, latency
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles

Own checks
----------

Each ran inside ``make signoff`` and passed. Each failing demonstration failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed check of the base, both modes, slow and fast
     - pass: tree skew and insertion, 5 hold cells (0.00%), ECO load 38 pins over 1.0 ns
   * - Routed check on a faulty copy
     - fails on hold share, clock registers and ECO load, as it must
   * - Scan shift through every chain of the base netlist
     - pass: 24 chains traced and shifted
   * - Scan shift of a netlist with a tied input and swapped scan inputs
     - fails on chains 3, 4 and 7, as it must
   * - Testbench runs, four-state check, clock-gate check in blanking
     - pass: 12 of 12 runs
   * - ECO cell and movement limits
     - pass: 83 added, 0 resized, 0 moved or removed
   * - ECO limits on a copy with one cell moved 20 um
     - fails on the movement, as it must
   * - Routed check of the ECO, both modes, slow and fast
     - pass: no pin over 1.0 ns, no endpoint under 60 ps of hold, 18 hold cells (0.01%)
   * - ECO cell list
     - written, 83 cells with their figures before and after
   * - Read-back of the views of both revisions
     - pass (run record "Hand-off views")

The scan shift of the ECO netlist (``make scan-shift-eco``) joined ``make signoff`` in commit
091ec51, after the release commit, so the release run did not include it. It was run on the same
ECO netlist, byte-identical to the release's, and passed with all 24 chains.

What stays open
---------------

* Two mutants survive the testbench, 90 and 98 (run record "Mutation check").
* The ECO's 1.0 ns transition limit stands in its constraints, because the locked limits hold the
  base's 1.5 ns.
* In the ``shift`` mode the crossing check takes both reset inputs on a written reason.
* The hand-off SDCs source the sign-off's helper for their port budgets, and the abstract
  obstructs met5 where the chip's straps join the block's (Sylph-RPE chip integration, Known
  limits).
* The pin placer orders the pins by their connections, so a new netlist moves them.

Nothing stands in ``signoff/pending`` or ``tb/pending``.
