Release 1.1
===========

Release 1.1 of ``sylph_rpe`` is commit c9fcd4c. It closes the three hand-off gaps that release 1.0
left open: each hand-off SDC now reads on its own, the met5 supply straps reach the die edges where
the chip's straps join them, and the pins are fixed from a committed table. The RTL, the constraints
in ``constraints/`` and ``eco/``, the locked limits and the outline are those of release 1.0.

The run
-------

The release was built from a fresh clone of commit c9fcd4c, laid beside the project's checkout so
that the sign-off found the locked limits, with an empty ``build`` folder, by one command:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` rebuilt synthesis, the layout, the views, the ECO and its views, ran the project's
own checks, then the whole sign-off of both revisions, and then read the views of both revisions
back against those sign-offs. It ended with exit status 0 after 4,927 s (82 minutes) on this machine's 15
cores.

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    release: make signoff rc=0 in 4927 s

The lock check compared the limits in ``signoff/`` with the locked ones and passed in both
sign-offs. Each sign-off's verdict lines are in ``excerpts/release-1.1.txt``. ``--record`` wrote
the figures of both revisions into ``signoff.csv``. The base's equal release 1.0's, and of the ECO's
only the hold slack, the cell area and the wire length changed, with its new cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - Setup at ss_100C_1v60 (func / shift)
     - +0.683 / +9.678 ns
     - +0.683 / +9.679 ns
   * - Hold at ff_n40C_1v95 (uncertainty)
     - +0.046 ns (40 ps)
     - +0.063 ns (60 ps)
   * - Worst transition at ss (limit)
     - 1.189 ns (1.5 ns)
     - 0.928 ns (1.0 ns)
   * - Power on the workload
     - 159.3 mW
     - 159.3 mW
   * - Static IR drop, worst rail
     - 0.068%
     - 0.068%
   * - Clock skew, mean insertion of ``core_clk`` at ss
     - 0.243 ns, 2.933 ns
     - 0.243 ns, 2.933 ns
   * - Cells after synthesis
     - 68,589
     - 68,589 and 87 added by the ECO
   * - Throughput, latency
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles
   * - Coverage, mutants
     - 99.8% lines, 99.3% branches, 30 of 30 and 18 of 20
     - the same

Own checks
----------

Each ran inside ``make signoff`` and passed, and each failing demonstration failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed check of the base, both modes, slow and fast
     - pass: tree skew and insertion, 5 hold cells (0.00%), ECO load 39 pins over 1.0 ns
   * - Routed check on a faulty copy
     - fails on hold share, clock registers and ECO load
   * - Pins of the routed base against the pin table
     - pass: the table written again from the routed DEF equals ``flow/pins.csv``
   * - Pin stage with a row missing and a row too many, routed DEF with a pin moved
     - the stage stops on both, and the comparison fails on ``wear_valid``
   * - Supply join of the base's and the ECO's abstract in a chip floorplan
     - pass: 79 of 79 straps joined at each edge, no met5 short or spacing fault
   * - Supply join with the block half a pitch off
     - fails: no strap joined, 158 shorts with the other net
   * - Scan shift through every chain of the base netlist and of the ECO netlist
     - pass: 24 chains traced and shifted in each
   * - Scan shift of a netlist with a tied input and swapped scan inputs
     - fails on chains 3, 4 and 7
   * - Testbench runs, four-state check, clock-gate check in blanking
     - pass: 12 of 12 runs
   * - ECO cell and movement limits
     - pass: 87 added, 0 resized, 0 moved or removed
   * - ECO limits on a copy with one cell moved 20 um
     - fails on the movement
   * - Routed check of the ECO, both modes, slow and fast
     - pass: no pin over 1.0 ns, no endpoint under 60 ps of hold, 21 hold cells (0.01%)
   * - ECO cell list
     - written, 87 cells with their figures before and after
   * - Read-back of the views of both revisions, both modes, ss and ff
     - pass: every port within 4.5 ps of the sign-off's timing of the same layout (at most 1.8 ps at
       ss), and the sign-off's own parasitics and constraints reproduce its figures
   * - Read-back of a netlist without parasitics, and of the source SDC
     - fails on the missing SPEF, on the environment and on the sourced file

Against release 1.0
-------------------

Both releases were built from fresh clones with empty build folders. The DEF sections were compared
one by one, the GDS files by the shapes of the top cell on each layer, its instances and its cells,
read with KLayout, and the other views by their hashes.

.. list-table::
   :header-rows: 1

   * - View
     - Base
     - ECO
   * - RTL, constraints, locked limits, outline
     - same
     - same
   * - Synthesized netlist, hand-off netlist
     - same
     - 87 cells added instead of 83
   * - DEF COMPONENTS and NETS
     - same
     - changed with the ECO's cells
   * - DEF PINS, 159 signal pins
     - same names, layers, shapes and positions, now FIXED instead of PLACED
     - as the base
   * - DEF PINS, VDD and VSS
     - each met5 strap pin runs from x = 0 to 3,247 um instead of 10.12 to 3,236.56 um, and ends in
       a 1.6 um box at each edge (117 and 120 shapes instead of 39 and 40)
     - as the base
   * - DEF SPECIALNETS
     - the 79 met5 straps run to the die edges, every other shape the same
     - as the base
   * - GDS, top cell layer by layer
     - met5 only: the strap shapes, the pin shapes and the two supply labels. Every other layer,
       every instance and every cell the same.
     - met5 as the base, and the ECO's cells and their wires on met1 to met4. Every other layer the
       same.
   * - LEF
     - met5 pins to the die edges, met5 obstruction cut back 1.6 um from each strap
     - the same file as the base's
   * - SPEF
     - extracted as the sign-off extracts, equal to the sign-off's (7.6% less capacitance at ss
       than release 1.0's)
     - as the base
   * - Liberty
     - written from the new SPEF and SDC
     - as the base
   * - SDC
     - standalone, reference registers written out
     - standalone, with the ECO's targets in place

The ECO changed because its script now reads the base's parasitics as the sign-off extracts them,
which give more hold slack on some paths and less transition on others than the router's own
extraction did. It adds 29 transition buffers, 16 hold buffers and 42 antenna diodes, against 33,
13 and 37 in release 1.0 (run record "Standalone hand-off SDC").

What stays open
---------------

* Two mutants survive the testbench, 90 and 98 (run record "Mutation check").
* The ECO's 1.0 ns transition limit stands in its constraints, because the locked limits hold the
  base's 1.5 ns.
* In the ``shift`` mode the crossing check takes both reset inputs on a written reason.
* The chip grid's met5 pitch, width and order of nets are assumed, and the supply-join trial tests
  the block against that assumption only.

Nothing stands in ``signoff/pending`` or ``tb/pending``.
