Release 1.4
===========

Release 1.4 is commit 8f59645. It adds the metal revision of the 100 MHz grade,
``sylph_rpe_100_meco``, whose error counters hold at 0x8000, whose STATUS bit 4 reads count full and
whose ID reads 0x52504502, built on the grade's spare cells in the metal layers alone (Sylph-RPE
specification, section Metal revision of the 100 MHz grade). The base, its timing ECO and the grade
stay release 1.3's. This record gives the release run, one ``make signoff`` of a fresh clone of
8f59645 that signed off all four levels, and, at its end, the earlier run of d8a2925 that stopped at
the metal revision's routing.

The release run
---------------

The run was built from a fresh clone of commit 8f59645, laid beside the project's checkout so that
the sign-off found the locked limits, with an empty ``build`` folder, by one command:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` rebuilt the base, its views, the ECO and its views, ran the project's own checks
and the whole sign-off of both revisions, and read their views back. It then built the grade from
synthesis at 10 ns to its views, ran its own checks, its whole sign-off, the read-back of its views
and the breakdown of its power. Last it compared the rebuilt grade with release 1.3's committed
digests, connected the metal revision's spare cells on the grade's routed database, routed the
changed nets, wrote the level's views, ran its own checks, its whole sign-off and the read-back of
its views. It ended with exit status 0 after 11,344 s (189 minutes) on this machine's 15 cores, with
signoff 1.6d (verdict lines in ``runs/excerpts/release-1.4.txt``):

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS start database: 60 items equal to eco/sylph_rpe_100_release13.digests
    PASS  frozen       13 of 13 items passed, 432 s
    SIGNOFF PASS sylph_rpe_100_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    release make rc=0 in 11344 s

The lock check compared the two locked limits files with the project's copies and passed in all four
sign-offs. ``--record`` wrote every level's figures into the clone's ``runs/signoff.csv``, which
after the run was byte for byte the committed file: each figure of the four levels is the one
already recorded. The metal revision's hand-off views (GDS, abstracts, netlist, Liberty and
parasitics of each corner, constraints of each mode) are byte for byte those of the project's own
build, in which the level was first signed off (run record "Metal-only change: routing and
sign-off"); the views' logs differ only in run times.

The metal revision's figures in this run, against the grade's in the same run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Metal revision
     - Grade (same run, equal to release 1.3)
   * - Setup at ss_100C_1v60 (func / shift)
     - +0.390 / +11.595 ns
     - +0.393 / +11.594 ns
   * - Hold at ff_n40C_1v95 (60 ps uncertainty)
     - +0.041 ns
     - +0.041 ns
   * - Worst transition at ss (limit 1.0 ns)
     - 0.854 ns
     - 0.854 ns
   * - Power on the workload
     - 122.7 mW
     - 122.7 mW
   * - Static IR drop, worst rail
     - 0.048%
     - 0.048%
   * - Cells after synthesis of the level's RTL
     - 65,693
     - 65,560
   * - Frozen check
     - 0 cells added, removed, resized or moved; 34 nets rerouted
     - no start
   * - Throughput, latency
     - 2,250 and 4,439 cycles (44,444 profiles/s)
     - the same

Own checks
----------

Every own check of the four levels ran inside ``make signoff`` and passed, and each failing
demonstration failed as it must. The base's, the ECO's and the grade's are those of release 1.3 (run
record "Release 1.3"). The metal revision's:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Rebuilt grade against release 1.3's committed digests
     - pass: 60 items equal
   * - GDS masks against the grade's
     - pass: li1 and every layer below mcon, via4 and met5 unchanged; mcon, met1, via, met2, via2,
       met3, via3 and met4 changed
   * - Masks of the grade's GDS with a poly rectangle added, and of a missing GDS
     - fail on poly, pass a met3 rectangle as a layer that may change, fail on the missing file
   * - Routed check, both modes, slow and fast
     - pass: hold buffers 0.56%, port registers within 0.265 ns at ss, no pin over 1.0 ns, no
       endpoint under 60 ps of hold
   * - Routed check on a faulty copy
     - fails as for the grade
   * - Pins against the pin table, abstract against the grade's (and with a pin moved)
     - pass (the copy fails on ``wear_valid``)
   * - Supply join (and with the block half a pitch off)
     - pass: 79 of 79 straps at each edge (the trial fails with no strap joined)
   * - Scan shift through every chain of the level's netlist (and a faulty netlist)
     - pass: 24 chains (fails on chains 3, 4 and 7)
   * - Four-state check, gate-known check (and two faulty copies)
     - pass: 50 gates and 8 SRAMs known (the copies fail)
   * - Register file testbench (and on the released register file)
     - pass, seeds 1 and 2 (fails on ID, STATUS bit 4 and a counter past 0x8000)
   * - Equivalence of the level's database with the patched RTL
     - EQUIVALENT
   * - Spare table and touched list
     - 15 cells in 4 groups, every output under its load at 1.0 ns; 49 nets and cells, worst
       transition after 0.804 ns
   * - Read-back of the level's views, ss and ff, both modes
     - pass: every port within 1.5 ps of the sign-off (limit 10 ps)

Port timing against the grade
-----------------------------

After the run, the clone was brought to bfc4d96, which adds the report, and ``make
LEVEL=sylph_rpe_100_meco metal-ports`` read both levels' views back again (both passed) and compared
the metal revision's read-back tables with the grade's, port by port (the report judges nothing):

.. code-block:: text

    func slow ports, flat layout: 155 names; largest change setup -0.0037 (wear_valid), hold -0.0038 (wear_ready)
    func slow clock arrival: 2 names; largest change latest +0.0023 (core_clk), earliest +0.0020 (core_clk)
    func fast ports, flat layout: 155 names; largest change setup -0.0016 (wear_valid), hold -0.0017 (wear_ready)
    shift slow ports, flat layout: 156 names; largest change setup -0.0037 (wear_valid), hold -0.0043 ({scan_in[15]})
    shift fast ports, flat layout: 156 names; largest change setup -0.0069 (core_rst_n), hold -0.0018 ({scan_in[15]})
    shift fast ports, hand-off views: 156 names; largest change setup -0.0068 (core_rst_n), hold -0.0019 ({scan_in[15]})

The port timing of the metal revision is therefore not byte for byte the grade's: it moves by at
most 6.9 ps, with a ``core_clk`` arrival 2.3 ps later at ss and 0.9 ps at ff. No cell or clock wire
moved (frozen check), so the change comes from the extracted capacitance of wires beside the
rerouted nets; it was not traced net by net. Each port still meets its budget in the level's
sign-off.

Comparison with release 1.3
---------------------------

``make compare-release RELEASE_BUILD=...`` compared the run's build with release 1.3's build, which
was made from a fresh clone of 87c8310 in the same way. All 40 items passed (each line in
``runs/excerpts/release-1.4.txt``); the first and last:

.. code-block:: text

    PASS rtl of design.json: 30 of 30 files with the hashes of 87c8310
    PASS rtl of designs/sylph_rpe_100.json: 30 of 30 files with the hashes of 87c8310
    PASS base synthesized netlist: same bytes
    PASS base GDS: cells, instances and shapes on every layer same
    PASS ECO DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS grade DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS grade GDS: cells, instances and shapes on every layer same
    PASS grade sylph_rpe_shift.sdc: same bytes
    PASS release comparison

The RTL of the base and the grade, their netlists, routed DEF sections and GDS, and every hand-off
view of the base, the ECO and the grade (abstract, parasitics and Liberty of each corner,
constraints of each mode) are the same as release 1.3's.

Metal revision
--------------

The metal revision changes the masks mcon, met1, via, met2, via2 and met3, where its new
connections run, and met4 and via3, where three rerouted nets lost their old met4 segments (6
segments and 8 via3 cuts). li1, every layer below it, via4 and met5 are the grade's (run record
"Metal-only change: routing and sign-off").

It uses 15 spare cells in 4 of the grade's 139 groups, and ties off one input of a logic cell to a
spare tie cell. The groups near the register file, within 250 um of the registers that the change
touches, are:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Cells used
     - Cells left
   * - Register file and register ring (12 groups within 250 um)
     - 12
     - 15 in ``spare_8_22`` (12), ``spare_10_22`` (2), ``spare_6_22`` (1) and ``spare_8_24`` (1
       buffer)
     - 153 logic cells and buffers: 9 of 12 ``mux2_1``, 10 of 12 ``or2_1``, 11 of 12 ``and2_1``, 22
       of 24 ``nand2_1`` and ``nor2_1``, 23 of 24 ``inv_2``, 11 of 12 ``o21ai_1``, 11 of 12
       ``buf_2``, 10 of 12 ``buf_8``, all ``a21oi_1`` and ``xor2_1``, and all 24 flip-flops
   * - Rest of the block
     - 127
     - none
     - every cell of every group

The earlier run of d8a2925
--------------------------

A first release run, of commit d8a2925 in a fresh clone in the same way, signed off the base (29
passed), the ECO (30) and the grade (29), found the rebuilt grade equal to release 1.3's digests, and
stopped at the metal revision's routing after 8,934 s:

.. code-block:: text

    [ERROR ORD-0001] build/sylph_rpe_100_meco/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef does not exist.
    release make rc=2 in 8934 s

The routing step reads the level's run-time copy of the SRAM abstract, which make writes for a
level only when a step names it as an input. In the project's own build folder an earlier step of
the level had written it, so the missing dependency did not show there. Commit 16e4d4a adds it to
the routing and database steps and changes nothing else. In that clone and build folder, ``make
LEVEL=sylph_rpe_100_meco signoff-meco SIGNOFF_FLAGS=--record`` then gave ``SIGNOFF PASS
sylph_rpe_100_meco`` (30 passed, exit status 0 after 3,382 s) and wrote the level's first rows in
``runs/signoff.csv``. The release run above repeats all of it from one command on the last commit.
