Release 1.3
===========

Release 1.3 of ``sylph_rpe`` is commit 87c8310. It lowers the 100 MHz grade's power on the workload
below the goal of 146 mW with clock gates of its own, and adds spare-cell groups to the grade
(Sylph-RPE specification, section Power recovery and spare cells in the 100 MHz grade). The base and
its timing ECO are release 1.1's.

The run
-------

The release was built from a fresh clone of commit 87c8310, laid beside the project's checkout so
that the sign-off found the locked limits and testbench, with an empty ``build`` folder, by one
command:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` rebuilt the base, its views, the ECO and its views, ran the project's own checks
and the whole sign-off of both revisions, and read their views back. It then built the grade from
synthesis at 10 ns to its views, ran the grade's own checks, its whole sign-off, the read-back of
its views and the breakdown of its power. It ended with exit status 0 after 8,032 s
(134 minutes) on this machine's 15 cores.

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release: make signoff rc=0 in 8032 s

The lock check compared the limits in ``signoff/`` and the testbench and cases in ``tb/`` and
``tests/cases/`` with the locked ones and passed in all three sign-offs, the grade's goal of at most
146 mW on ``power_mw`` included. Each sign-off's verdict lines are in ``excerpts/release-1.3.txt``.
``--record`` wrote the figures of all three into ``signoff.csv``. The base's and the ECO's equal
release 1.2's.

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
     - +0.393 / +11.594 ns
   * - Hold at ff_n40C_1v95 (uncertainty)
     - +0.046 ns (40 ps)
     - +0.063 ns (60 ps)
     - +0.041 ns (60 ps)
   * - Worst transition at ss (limit)
     - 1.189 ns (1.5 ns)
     - 0.928 ns (1.0 ns)
     - 0.854 ns (1.0 ns)
   * - Power on the workload
     - 159.3 mW
     - 159.3 mW
     - 122.7 mW (goal: at most 146 mW)
   * - Static IR drop, worst rail
     - 0.068%
     - 0.068%
     - 0.048%
   * - Clock skew, mean insertion of ``core_clk`` at ss
     - 0.243 ns, 2.933 ns
     - 0.243 ns, 2.933 ns
     - 0.380 ns, 3.826 ns
   * - Cells after synthesis
     - 68,589
     - 68,589 and 87 added by the ECO
     - 65,560
   * - Throughput, latency
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles (44,444 profiles/s)
   * - Coverage, mutants
     - 99.8% lines, 99.3% branches, 30 of 30 and 18 of 20
     - the same
     - the same, with one mutant of the grade's wrapper set aside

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
     - fails: no strap joined, shorts with the other net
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
     - pass: every port within 4.5 ps of the sign-off's timing; the faulty reads fail
   * - Equivalence of the grade's placed netlist with the RTL, with the gating hints
     - pass: equivalent
   * - Routed check of the grade, both modes, slow and fast
     - pass: tree skew and insertion, tree slew (worst 0.386 ns), 1,286 hold cells (0.56%), no pin
       over 1.0 ns, no endpoint under 60 ps of hold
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
   * - SRAM wrapper testbench of the grade, and on a copy with its gates held open
     - pass: 20,512 cycles, every macro clock edge in a selected cycle; the copy fails
   * - Gate-known check of the grade, and on two broken copies
     - pass: no unknown enable or clock, no SRAM write in reset; both copies fail
   * - Spare cells of the routed grade, and one group alone in the kit's DRC deck
     - pass: 139 groups of 17 cells, no tie cell with a neighbour; one group clean, the abutted tie
       cell breaks ``npc.2``
   * - Read-back of the grade's views, both modes, ss and ff
     - pass: every port within 1.5 ps of the sign-off's timing
   * - Power breakdown of the grade's sign-off, and on a garbled activity line
     - pass: units, ports and banks add up to 122.737 mW; the garbled line stops it

Against release 1.2
-------------------

The base and the ECO of this build were compared with the build of release 1.2 (the fresh clone of
7bb3d15) by ``make compare-release``, which compares the RTL files' hashes with the release commit,
the netlists and DEF sections byte by byte, and the GDS files cell by cell and layer by layer with
KLayout:

.. code-block:: text

    PASS rtl: 30 of 30 files with the hashes of 7bb3d15
    PASS base synthesized netlist: same bytes
    PASS base hand-off netlist: same bytes
    PASS base DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS base GDS: cells, instances and shapes on every layer same
    PASS ECO netlist: same bytes
    PASS ECO DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS ECO GDS: cells, instances and shapes on every layer same
    PASS release comparison

The LEF, the SPEF of each corner, the Liberty views and the SDC files of both revisions are also
byte-identical to release 1.2's (``cmp`` on each file). The shared layout scripts gained the
spare-cell hook and the floorplan check's spare flip-flop item, and the base runs through both
unchanged.

The grade's power, before and after
------------------------------------

``make LEVEL=sylph_rpe_100 power-breakdown`` split the grade's power of this run as it split
release 1.2's (run record "Grade power: breakdown of release 1.2"). Release 1.2's figures are from
its whole sign-off of the grade.

.. list-table:: By group of the sign-off
   :header-rows: 1

   * - Group
     - Release 1.2, mW
     - Release 1.3, mW
     - Saved, mW
   * - SRAM clock pins, from the macro's Liberty
     - 44.473
     - 8.827
     - 35.646
   * - SRAMs as the specification counts them
     - 48.000
     - 48.000
     - 0
   * - Flip-flops
     - 47.405
     - 34.180
     - 13.225
   * - Clock tree and gates
     - 24.744
     - 24.491
     - 0.253
   * - Combinational logic
     - 7.540
     - 7.239
     - 0.301
   * - Total
     - 172.162
     - 122.737
     - 49.425 (28.7%)

.. list-table:: By unit
   :header-rows: 1

   * - Unit
     - Release 1.2, mW
     - Release 1.3, mW
   * - SRAM wrappers (macros from the Liberty, capture registers)
     - 48.566
     - 11.336
   * - Resampler
     - 29.564
     - 16.794
   * - Clock tree and gates
     - 24.730
     - 24.213
   * - Refiner
     - 7.266
     - 7.297
   * - Register ring
     - 3.927
     - 3.930
   * - Calibration mapper
     - 4.357
     - 4.394
   * - Correlation search
     - 3.495
     - 3.259
   * - Buffer control, stripe receiver, wear output, top level
     - 2.132
     - 2.257
   * - Spare cells
     - 0
     - 1.126
   * - Reset synchronizers, the two stage gates, shared cells
     - 0.127
     - 0.129
   * - SRAMs as the specification counts them
     - 48.000
     - 48.000

Each SRAM port's clock pins took 2.762 mW in release 1.2, whatever its traffic.
With the gates, a port takes clock energy only in its busy cycles:

.. list-table:: By SRAM port
   :header-rows: 1

   * - Port
     - Busy cycles per 2,250 of the workload
     - Release 1.3, mW
     - Saved, mW
   * - ``u_cal_even`` and ``u_cal_odd``, port 0 and port 1
     - 697, 680
     - 0.856, 0.835 each
     - 3.833 for each macro
   * - ``u_dist_even`` and ``u_dist_odd``, port 0 and port 1
     - 527, 510
     - 0.647, 0.626 each
     - 4.251 for each macro
   * - ``u_prof0``, ``u_prof1``, ``u_prof2``, port 0 (writes)
     - 97, 72, 72
     - 0.119, 0.088, 0.089
     - 7.990
   * - ``u_prof0``, ``u_prof1``, ``u_prof2``, port 1 (reads)
     - 476, 357, 357
     - 0.585, 0.438, 0.438
     - 6.825
   * - ``u_sig``, port 0 and port 1
     - 17, 682
     - 0.021, 0.837
     - 4.666
   * - All 16 ports
     - 6,962 of 36,000
     - 8.543
     - 35.649

.. list-table:: Savings against the plan's estimates
   :header-rows: 1

   * - Means
     - Plan
     - Breakdown of release 1.2, on the workload
     - Measured, release 1.3 against release 1.2
   * - SRAM port clocks, 16 gates
     - about 19 mW
     - 35.6 mW
     - 35.6 mW at the macros' clock pins
   * - Resampler segment FIFO, 32 gates
     - about 12.7 mW
     - 12.9 mW
     - 12.8 mW in the resampler
   * - Further banks, 38 inferred gates
     - not given
     - 2.0 mW for the banks that the plan names
     - not measured apart
   * - Spare cells
     - about 0.8 mW
     -
     - +1.1 mW

The plan's 19 mW counts a line of streaming, in which 20,480 of 36,000 port-cycles are busy. The
workload spends 60% of its cycles loading tables through the ring, with most ports idle, so the
measured saving on the workload is nearly twice the plan's. For lines that follow each other, the
breakdown works out about 18.6 mW from the busy counts per profile, close to the plan. The FIFO's
flip-flops load about 244 times a profile, so it saves as much in streaming as on the workload. The
clock tree took 0.5 mW less.

What stays open
---------------

* The locked testbench computes its core reset as 16 periods, so on the grade it applies 160 ns, not
  the 178 ns minimum of the grade's specification. Every reset run passes at that length. The item
  stands in ``signoff/pending`` under a key of the project's own.
* Two mutants survive the testbench, 90 and 98, in all three sign-offs (run record "Mutation
  check"). In the grade, one mutant of its SRAM wrapper is set aside by the check, and the wrapper's
  own testbench fails on it.
* In the grade, synthesis left the register file, the search's best-offset registers and the wear
  record's header ungated, for a cause that was not found (run record "Grade power: first placement
  with gating").
* The grade has 139 spare groups where the plan asked for about 100 (run record "Spare cells"). No
  metal-only change has been tried with them.
* The ECO's 1.0 ns transition limit stands in its constraints, because the locked limits of the base
  hold 1.5 ns.
* In the ``shift`` mode the crossing check takes both reset inputs on a written reason.
* The chip grid's met5 pitch, width and order of nets are assumed, and the supply-join trial tests
  the block against that assumption only.
* The wrapper (Liberty) comparison of the read-back covers the ``func`` mode only, and the typical
  corner, the GDS and the LEF are not read back by timing.
