Release 1.2
===========

Release 1.2 of ``sylph_rpe`` is commit 7bb3d15. It adds the 100 MHz grade ``sylph_rpe_100``, the
same block with ``core_clk`` at 10.0 ns in the same die, with the same pins and supply straps,
signed off with 60 ps of hold uncertainty and a 1.0 ns transition limit (Sylph-RPE specification,
section Speed grade at 100 MHz). The base and its timing ECO are release 1.1's.

The run
-------

The release was built from a fresh clone of commit 7bb3d15, laid beside the project's checkout so
that the sign-off found the locked limits and testbench, with an empty ``build`` folder, by one
command:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` rebuilt the base, its views, the ECO and its views, ran the project's own checks
and the whole sign-off of both revisions, and read their views back. It then built the grade from
synthesis at 10 ns to its views, ran the grade's own checks, its whole sign-off and the read-back of
its views. It ended with exit status 0 after 8,662 s (144 minutes) on this machine's 15 cores.

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release: make signoff rc=0 in 8662 s

The lock check compared the limits in ``signoff/`` and the testbench and cases in ``tb/`` and
``tests/cases/`` with the locked ones and passed in all three sign-offs. Each sign-off's verdict
lines are in ``excerpts/release-1.2.txt``. ``--record`` wrote the figures of all three into
``signoff.csv``. The base's and the ECO's equal release 1.1's, and the grade's equal those of its
first whole sign-off (run record "Speed grade: closure at 10 ns").

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
     - 100 MHz grade
   * - ``core_clk`` in the ``func`` mode
     - 11.111 ns
     - 11.111 ns
     - 10.0 ns
   * - Setup at ss_100C_1v60 (func / shift)
     - +0.683 / +9.678 ns
     - +0.683 / +9.679 ns
     - +0.605 / +12.130 ns
   * - Hold at ff_n40C_1v95 (uncertainty)
     - +0.046 ns (40 ps)
     - +0.063 ns (60 ps)
     - +0.049 ns (60 ps)
   * - Worst transition at ss (limit)
     - 1.189 ns (1.5 ns)
     - 0.928 ns (1.0 ns)
     - 0.693 ns (1.0 ns)
   * - Power on the workload
     - 159.3 mW
     - 159.3 mW
     - 172.2 mW
   * - Static IR drop, worst rail
     - 0.068%
     - 0.068%
     - 0.071%
   * - Clock skew, mean insertion of ``core_clk`` at ss
     - 0.243 ns, 2.933 ns
     - 0.243 ns, 2.933 ns
     - 0.169 ns, 3.087 ns
   * - Cells after synthesis
     - 68,589
     - 68,589 and 87 added by the ECO
     - 69,541
   * - Throughput, latency
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles (44,444 profiles/s)
   * - Coverage, mutants
     - 99.8% lines, 99.3% branches, 30 of 30 and 18 of 20
     - the same
     - the same

Own checks
----------

Each ran inside ``make signoff`` and passed, and each failing demonstration failed as it must.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Routed check of the base, both modes, slow and fast
     - pass: tree skew and insertion, tree slew (worst 0.391 ns), 5 hold cells (0.00%), ECO load 39
       pins over 1.0 ns
   * - Routed check on a faulty copy
     - fails on hold share, clock registers, ECO load and tree slew
   * - Pins of the routed base against the pin table
     - pass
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
   * - Testbench runs, four-state check, clock-gate check in blanking, at 11.111 ns
     - pass: 12 of 12 runs
   * - ECO cell and movement limits, and on a copy with one cell moved 20 um
     - pass: 87 added, 0 resized, 0 moved or removed; the copy fails on the movement
   * - Routed check of the ECO, both modes, slow and fast
     - pass: no pin over 1.0 ns, no endpoint under 60 ps of hold, 21 hold cells (0.01%)
   * - Read-back of the views of both revisions, and of a netlist without parasitics and of the
       source SDC
     - pass: every port within 4.5 ps (1.8 ps at ss) of the sign-off's timing; the faulty reads fail
   * - Equivalence of the grade's placed netlist with the RTL
     - pass: equivalent
   * - Routed check of the grade, both modes, slow and fast
     - pass: tree skew and insertion, tree slew (worst 0.473 ns), 48 hold cells (0.02%), no pin over
       1.0 ns, no endpoint under 60 ps of hold
   * - Pins of the routed grade against the pin table
     - pass
   * - Supply join of the grade's abstract
     - pass: 79 of 79 straps joined at each edge
   * - The grade's abstract against the base's, and with one pin moved 3 um
     - pass: outline, 159 signal pins and both supply pins equal; the moved pin fails
   * - Scan shift through every chain of the grade's netlist
     - pass: 24 chains
   * - Testbench runs, four-state check, clock-gate check in blanking, at 10 ns
     - pass: 12 of 12 runs
   * - Read-back of the grade's views, both modes, ss and ff
     - pass: every port within 0.3 ps of the sign-off's timing

Against release 1.1
-------------------

The base and the ECO of this build were compared with the build of release 1.1 (the fresh clone of
c9fcd4c) by ``make compare-release``, which compares the RTL files' hashes with the release commit,
the netlists and DEF sections byte by byte, and the GDS files cell by cell and layer by layer with
KLayout:

.. code-block:: text

    PASS rtl: 30 of 30 files with the hashes of c9fcd4c
    PASS base synthesized netlist: same bytes
    PASS base hand-off netlist: same bytes
    PASS base DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS base GDS: cells, instances and shapes on every layer same
    PASS ECO netlist: same bytes
    PASS ECO DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS ECO GDS: cells, instances and shapes on every layer same
    PASS release comparison

The LEF, the SPEF of each corner, the Liberty views and the SDC files of both revisions are also
byte-identical to release 1.1's. The comparison fails against release 1.0's build, whose pins,
supply straps and ECO differ.

What stays open
---------------

* The locked testbench computes its core reset as 16 periods, so on the grade it applies 160 ns, not
  the 178 ns minimum of the grade's specification. Every reset run passes at that length. The item
  stands in ``signoff/pending`` under a key of the project's own.
* Two mutants survive the testbench, 90 and 98, in all three sign-offs (run record "Mutation
  check").
* The ECO's 1.0 ns transition limit stands in its constraints, because the locked limits of the base
  hold 1.5 ns.
* In the ``shift`` mode the crossing check takes both reset inputs on a written reason.
* The chip grid's met5 pitch, width and order of nets are assumed, and the supply-join trial tests
  the block against that assumption only.
* The wrapper (Liberty) comparison of the read-back covers the ``func`` mode only, and the typical
  corner, the GDS and the LEF are not read back by timing.
