Runs
====

Each run took the RTL named in the table through synthesis at ss_100C_1v60 and the layout flow to
the stage given. Up to detailed placement, timing is at ss_100C_1v60 with ideal clocks, 5% OCV and
0.33 ns of setup uncertainty (hold 0.04 ns), and overflow is the global placer's density overflow.
For routed runs, setup is at ss_100C_1v60 with max RC and hold at ff_n40C_1v95 with min RC, both from
the router's own extraction with propagated clocks, overflow is the global router's, and DRC is the
detailed router's violation count. For the whole sign-off runs, slack is the sign-off's worst over
both modes and all corners, and DRC is the kit's deck on the GDS. Area is the design area (cells,
taps and the eight SRAMs) with its share of the core, which is the plan's 3.03 x 2.02 mm estimate up
to the RTL freeze and 3.226 x 2.149 mm from it on.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
   * - ``first-placement.rst``
     - integration work tree, LANES=8
     - detailed placement
     - +0.780 ns
     - 0
     - +0.274 ns
     - 0.0998
     - not routed
     - 3.349 mm2 (55%)
   * - ``scan-24-chains.rst``
     - ef07fba, LANES=8
     - detailed placement
     - +0.602 ns
     - 0
     - +0.380 ns
     - 0.0996
     - not routed
     - 3.171 mm2 (52%)
   * - ``refiner-density.rst``, no limit
     - ef07fba, LANES=8
     - detailed placement
     - +0.574 ns
     - 0
     - +0.647 ns
     - 0.0999
     - not routed
     - 3.167 mm2 (52%)
   * - ``refiner-density.rst``, 80%
     - ef07fba, LANES=8
     - detailed placement
     - +0.759 ns
     - 0
     - +0.535 ns
     - 0.0991
     - not routed
     - 3.176 mm2 (52%)
   * - ``equivalence.rst``
     - 3a45552, LANES=4
     - detailed placement
     - +0.653 ns
     - 0
     - +0.348 ns
     - 0.0991
     - not routed
     - 3.140 mm2 (51%)
   * - latest, ``scan_mode`` repaired, plain first placement
     - 3a45552, LANES=4
     - detailed placement
     - +0.492 ns
     - 0
     - +0.350 ns
     - 0.0996
     - not routed
     - 3.135 mm2 (51%)
   * - ``backend-first-route.rst``
     - ef07fba, LANES=8
     - detailed route
     - +0.441 ns
     - 0
     - +0.095 ns
     - 0
     - 0
     - not recorded
   * - ``backend-sram-input-wrap.rst``
     - 3a45552, LANES=4
     - detailed route, GDS
     - +0.792 ns
     - 0
     - +0.062 ns
     - 0
     - 0
     - 3.15 mm2 (51.8%)
   * - ``signoff-first-full.rst``, first whole sign-off
     - 3a45552, LANES=4, layout 73d5eba
     - whole sign-off
     - +0.881 ns
     - 0
     - +0.029 ns
     - 0
     - 10 (npc.2)
     - 3.15 mm2 (51.8%)
   * - second whole sign-off, ``excerpts/signoff-base.txt``
     - 3a45552, LANES=4, layout ee051de
     - whole sign-off, SIGNOFF PASS
     - +0.847 ns
     - 0
     - +0.031 ns
     - 0
     - 0
     - 3.17 mm2 (51.8%)
   * - ``freeze-outline-trial.rst``, 3.219 x 2.146 mm core, not committed
     - 3a45552, LANES=4
     - detailed route, routed check failed on core_clk skew
     - +0.357 ns
     - 0
     - +0.042 ns
     - 0
     - 0
     - 3.17 mm2 (45.9%)
   * - ``rtl-freeze.rst``, frozen outline, placement density 0.60, not committed
     - 3a45552, LANES=4
     - detailed route
     - +0.490 ns
     - 0
     - +0.046 ns
     - 0
     - 0
     - not recorded
   * - ``rtl-freeze.rst``, frozen outline, density 0.45, whole sign-off stopped
     - 3a45552, LANES=4, layout 4fa7871
     - whole sign-off, crossings failed (chain 4 on a reset synchronizer)
     - +0.650 ns
     - 0
     - +0.046 ns
     - 0
     - not run
     - 3.19 mm2 (46.0%)
   * - third whole sign-off, ``excerpts/signoff-freeze.txt``
     - 3a45552, LANES=4, layout 8f7d73c
     - whole sign-off, SIGNOFF PASS
     - +0.833 ns
     - 0
     - +0.038 ns
     - 0
     - 0
     - 3.19 mm2 (46.0%)
   * - ``eco.rst``, timing ECO on that base, ``excerpts/signoff-eco.txt``
     - 3a45552, LANES=4, ECO 65196f3
     - whole ECO sign-off, SIGNOFF PASS, hold with 60 ps uncertainty
     - +0.833 ns
     - 0
     - +0.074 ns
     - 0
     - 0
     - 3.19 mm2 (46.0%)
   * - ``refiner-place.rst``, refiner west of the distance banks
     - 3a45552, LANES=4, layout c99e99e
     - global route, with the router's estimate
     - +0.287 ns
     - 0
     - +0.063 ns
     - 1,734 tracks on 1,129 edges
     - not routed
     - 3.18 mm2 (45.9%)
   * - ``refiner-place.rst``, refiner in a region between the distance banks
     - 3a45552, LANES=4, layout 4ac1896
     - global route, with the router's estimate
     - +0.447 ns
     - 0
     - +0.068 ns
     - 90 tracks on 84 edges
     - not routed
     - 3.17 mm2 (45.8%)
   * - ``closure.rst``, closure layout, refiner region, reset release padded
     - 4ebc41f, LANES=4, layout b02971c
     - detailed route, with the router's extraction
     - +0.600 ns
     - 0
     - +0.051 ns
     - 195 tracks on 193 edges
     - 0
     - 3.17 mm2 (45.8%)
   * - ``closure.rst``, first whole sign-off of the closure layout, failed the register check
     - 702b1e0, LANES=4, layout b02971c
     - whole sign-off, stopped during DRC after ``rtl`` failed (1,107 registers)
     - +0.683 ns
     - 0
     - +0.046 ns
     - 0
     - not run
     - 3.20 mm2 (46.2%)
   * - fourth whole sign-off, ``excerpts/signoff-closure.txt``
     - 4ebc41f, LANES=4, layout b02971c
     - whole sign-off, SIGNOFF PASS
     - +0.683 ns
     - 0
     - +0.046 ns
     - 0
     - 0
     - 3.20 mm2 (46.2%)
   * - ``eco.rst``, ECO on the closure base, ``excerpts/signoff-eco-closure.txt``
     - 4ebc41f, LANES=4, ECO 6f8bcf8
     - whole ECO sign-off, SIGNOFF PASS, hold with 60 ps uncertainty
     - +0.683 ns
     - 0
     - +0.046 ns
     - 0
     - 0
     - 3.20 mm2 (46.2%)
   * - ``release-1.0.rst``, release 1.0, fresh clone, ``excerpts/release-1.0.txt``
     - 4ebc41f, LANES=4, release 94a8538
     - whole sign-off of both revisions, SIGNOFF PASS
     - +0.683 ns
     - 0
     - +0.046 ns
     - 0
     - 0
     - 3.20 mm2 (46.2%)
   * - ``supply-join.rst``, met5 straps to the die edges
     - 4ebc41f, LANES=4, layout 10e810b
     - detailed route, with the router's extraction, and the grid and IR checks
     - +0.600 ns
     - 0
     - +0.051 ns
     - 195 tracks on 193 edges
     - 0
     - 3.17 mm2 (45.8%)
   * - ``standalone-sdc.rst``, ECO again on the sign-off's parasitics of the base
     - 4ebc41f, LANES=4, ECO 167565a
     - ECO database, sign-off slack check only, hold with 60 ps uncertainty
     - +0.683 ns
     - 0
     - +0.063 ns
     - not recorded
     - 0 (router)
     - not recorded
   * - ``fixed-pins.rst``, pins from the committed table
     - 4ebc41f, LANES=4, layout 7bad4cf
     - detailed route; components, nets and special nets identical to release 1.0's
     - not timed
     - not timed
     - not timed
     - not recorded
     - not recorded
     - 3.20 mm2 (46.2%)
   * - ``release-1.1.rst``, release 1.1, fresh clone beside the checkout, ``excerpts/release-1.1.txt``
     - 4ebc41f, LANES=4, release c9fcd4c
     - whole sign-off of both revisions, SIGNOFF PASS, read-back of the views
     - +0.683 ns
     - 0
     - +0.046 ns (ECO +0.063 ns)
     - 0
     - 0
     - 3.20 mm2 (46.2%)
   * - ``grade-first-placement.rst``, 100 MHz grade at 10 ns, no fix
     - 4ebc41f, LANES=4, grade 242349c
     - detailed placement
     - +0.542 ns
     - 0
     - -0.095 ns
     - 0.0965
     - not routed
     - 3.21 mm2 (46%)
   * - ``grade-closure.rst``, 100 MHz grade routed, 60 ps hold and 1.0 ns transition
     - 4ebc41f, LANES=4, grade 242349c
     - detailed route, with the router's extraction
     - +0.512 ns
     - 0
     - +0.055 ns
     - 60 tracks on 58 edges
     - 0
     - 3.24 mm2 (46.8%)
   * - ``grade-closure.rst``, first whole sign-off of the 100 MHz grade
     - 4ebc41f, LANES=4, grade 242349c
     - whole sign-off of the grade, SIGNOFF PASS, read-back of the views
     - +0.605 ns
     - 0
     - +0.049 ns (60 ps)
     - 0
     - 0
     - 3.24 mm2 (46.8%)
   * - ``release-1.2.rst``, release 1.2, fresh clone beside the checkout, ``excerpts/release-1.2.txt``
     - 4ebc41f, LANES=4, release 7bb3d15
     - whole sign-off of both revisions and of the 100 MHz grade, SIGNOFF PASS, read-back of the
       views
     - +0.683 ns (grade +0.605 ns)
     - 0
     - +0.046 ns (ECO +0.063 ns, grade +0.049 ns)
     - 0
     - 0
     - 3.20 mm2 (46.2%), grade 3.24 mm2 (46.8%)
   * - ``grade-power-first-placement.rst``, 100 MHz grade with clock gates and spare cells
     - 4ebc41f with the grade's gates, LANES=4, grade f005682
     - detailed placement
     - +0.259 ns
     - 0
     - -0.352 ns
     - 0.0968
     - not routed
     - 3.18 mm2 (45.9%)
   * - ``grade-power-closure.rst``, 100 MHz grade with clock gates and spare cells, routed
     - 4ebc41f with the grade's gates, LANES=4, grade f005682
     - detailed route, with the router's extraction
     - +0.455 ns
     - 0
     - +0.053 ns
     - 41 tracks on 36 edges
     - 0
     - 3.23 mm2 (46.6%)
   * - ``release-1.3.rst``, release 1.3, fresh clone beside the checkout, ``excerpts/release-1.3.txt``
     - 4ebc41f, LANES=4, grade with its gates, release 87c8310
     - whole sign-off of both revisions and of the 100 MHz grade, SIGNOFF PASS, read-back of the
       views
     - +0.683 ns (grade +0.393 ns)
     - 0
     - +0.046 ns (ECO +0.063 ns, grade +0.041 ns)
     - 0
     - 0
     - 3.20 mm2 (46.2%), grade 3.23 mm2 (46.6%)
   * - ``metal-patch.rst``, metal revision of the 100 MHz grade, mappings A and B on a copy of the
       grade's routed database
     - grade of release 1.3 with the metal revision's patch in trial
     - changed nets routed, with the router's extraction, 34 and 6 pins over 1.0 ns
     - +0.454 ns
     - 0
     - +0.053 ns
     - 0
     - 0
     - 3.23 mm2 (46.6%)
   * - ``metal-signoff.rst``, metal revision of the 100 MHz grade, mapping C
     - a877046 and later, patched register file, grade's routed database
     - whole sign-off of the level (30 checks passed, the record of its first run failed for want of a
       row), every own check, read-back of the views
     - +0.390 ns
     - 0
     - +0.041 ns
     - 0
     - 0
     - 3.23 mm2 (46.6%)
   * - ``release-1.4.rst``, release 1.4, fresh clone beside the checkout, ``excerpts/release-1.4.txt``
     - 4ebc41f, LANES=4, grade with its gates, metal revision, release 8f59645
     - whole sign-off of both revisions, of the 100 MHz grade and of its metal revision, SIGNOFF
       PASS, read-back of the views
     - +0.683 ns (grade +0.393 ns, metal revision +0.390 ns)
     - 0
     - +0.046 ns (ECO +0.063 ns, grade and metal revision +0.041 ns)
     - 0
     - 0
     - 3.20 mm2 (46.2%), grade and metal revision 3.23 mm2 (46.6%)
   * - ``compact-floorplan-trial.rst``, compact derivative, 100 um edge channels
     - 4ebc41f, LANES=4, level's first files on c6900cd
     - global route, failed with congestion (GRT-0116)
     - +0.714 ns after the trees
     - 0
     - +0.029 ns
     - 4% of the die over capacity, 16,320 tracks of excess demand
     - not routed
     - 3.11 mm2 (62.1%) at the floorplan
   * - ``compact-floorplan-trial.rst``, compact derivative, 70 um edge channels
     - 4ebc41f, LANES=4, level's first files on c6900cd
     - global route, failed with congestion (GRT-0232)
     - +0.657 ns after the trees
     - 0
     - +0.034 ns
     - 1% of the die over capacity, 4,644 tracks of excess demand
     - not routed
     - 3.11 mm2 (62.1%) at the floorplan
   * - ``compact-floorplan-trial.rst``, compact derivative, 70 um, gap blockages, split south pins
     - 4ebc41f, LANES=4, layout of 84d777b
     - detailed route, with the router's extraction
     - +0.532 ns
     - 0
     - +0.030 ns
     - 0 (610 edges over their adjusted capacity, all with free tracks)
     - 0
     - 3.17 mm2 (63.4%) placed
   * - ``release-1.5.rst``, release 1.5, fresh clone beside the checkout, ``excerpts/release-1.5.txt``
     - 4ebc41f, LANES=4, grade, metal revision, compact derivative, release 1f36069
     - whole sign-off of all five levels, SIGNOFF PASS, read-back of the views
     - +0.683 ns (compact +0.606 ns)
     - 0
     - +0.046 ns (compact +0.074 ns with 60 ps)
     - 0
     - 0
     - 3.20 mm2 (46.2%), compact 3.22 mm2 (64.3%)
   * - ``refine-end-layouts.rst``, first layouts after the refine-end mend, routed check
     - 0f7a941 with 56b008c, LANES=4, every level
     - detailed route; the grade's routed check failed (0.330 ns from the mean, 4 pins over 1.0 ns),
       the metal revision's (0.323 ns), the base's floorplan check (chain 23)
     - base +0.336 ns
     - 0
     - base +0.022 ns with 60 ps
     - 0
     - 0
     - not recorded
   * - ``refine-end-layouts.rst``, whole sign-offs by level target, ``excerpts/refine-end-signoff.txt``
     - 1a29340, LANES=4, every level
     - whole sign-off, SIGNOFF PASS for the base, the ECO, the grade and the compact derivative; the
       metal revision's not run on this commit
     - +0.442 ns (base and ECO), +0.267 ns (grade), +0.631 ns (compact)
     - 0
     - +0.040 ns (base, 40 ps), +0.023 ns (ECO), +0.055 ns (grade), +0.058 ns (compact, 60 ps)
     - 0
     - 0
     - base 46.1% of the core, grade 46.8%, compact 64.3%
   * - ``refine-end-meco-signoff.rst``, the metal revision's whole sign-off,
       ``excerpts/refine-end-signoff.txt``
     - layout of 1a29340, sign-off on 6902950, metal revision
     - whole sign-off, SIGNOFF PASS; the first attempt on 0c6be40 stopped in the routed check's
       failing case
     - +0.071 ns
     - 0
     - +0.064 ns (60 ps)
     - 0
     - 0
     - 46.9% of the core
   * - ``release-1.6.rst``, release 1.6, fresh clone beside the checkout, ``excerpts/release-1.6.txt``
     - 5f56fa4, LANES=4, grade, metal revision, compact derivative
     - whole sign-off of all five levels, SIGNOFF PASS, read-back of the views; every layout and view
       the same as the project build's
     - +0.442 ns (grade +0.267 ns, metal revision +0.071 ns, compact +0.631 ns)
     - 0
     - +0.040 ns (40 ps); ECO +0.023 ns, grade +0.055 ns, metal revision +0.064 ns, compact +0.058 ns
       (60 ps)
     - 0
     - 0
     - base 46.1% of the core, grade 46.8%, metal revision 46.9%, compact 64.3%

Cell counts after synthesis:

.. list-table::
   :header-rows: 1

   * - RTL
     - LANES
     - Cells
     - Flip-flops
     - Buffers
     - Standard-cell area
   * - integration work tree
     - 8
     - 82,972
     - 19,096
     - not counted
     - 0.851 mm2
   * - ef07fba
     - 8
     - 69,957
     - 15,295
     - 502
     - 0.704 mm2
   * - 3a45552
     - 8
     - 70,336
     - 15,295
     - 521
     - 0.706 mm2
   * - 3a45552
     - 4
     - 67,043
     - 14,587
     - 493
     - 0.674 mm2
   * - 4ebc41f
     - 4
     - 68,597
     - 15,279
     - 490
     - 0.692 mm2
   * - 4ebc41f, synthesized at 10 ns for the 100 MHz grade
     - 4
     - 69,549
     - 15,279
     - 626
     - 0.698 mm2
   * - 0f7a941 (refine end at the wear port)
     - 4
     - 68,535
     - 15,278
     - 483
     - 0.690 mm2

Every cell count includes the two clock gates, two tie cells and the eight SRAMs. ``make picture``
writes the layout picture of the latest run, ``placed.png``. ``flow-checks.rst`` shows the flow's own
checks failing on bad inputs.

``sylph_rpe_100-placed.png`` and ``sylph_rpe_100-routed.png``, which ``make LEVEL=sylph_rpe_100
picture`` and ``routed-picture`` write, show the placed and routed layouts of the 100 MHz grade, and ``grade-first-placement.rst`` and ``grade-closure.rst``
record its runs at 10 ns. ``grade-power-breakdown.rst``, ``grade-power-first-placement.rst``,
``grade-power-closure.rst`` and ``spare-cells.rst`` record the grade's power recovery and spare cells
of release 1.3, and ``sylph_rpe_100-spares.png``, which ``make LEVEL=sylph_rpe_100 spares-picture``
writes, shows the spare groups. ``mutants.rst`` records the mutation check and its survivors. ``rtl-freeze.rst`` records the RTL
freeze, its outline and the runs that led to the frozen layout. ``eco.rst`` records the timing ECO,
and ``eco-cells.csv``, which ``make eco-cells`` writes, lists every cell that it touched.
``compact-floorplan-trial.rst`` and ``compact-closure.rst`` record the compact derivative's floorplan
trial and its closure and sign-off, and ``sylph_rpe_compact-placed.png``, ``sylph_rpe_compact-routed.png``
and ``sylph_rpe_compact-spares.png`` show its placed and routed layouts and its spare groups.
``metal-patch.rst`` and ``metal-signoff.rst`` record the grade's metal revision of release 1.4, with
its spare budget and mappings, its routing with every other net held, its masks and its sign-off.
``sylph_rpe_100_meco-spares.csv`` and ``sylph_rpe_100_meco-touched.csv``, which ``make metal-spares``
and ``make metal-touched`` wrote at commit 1f36069, list the spare cells that it used and every net
and cell that it touched. ``refine-end-layouts.rst`` records the new layouts of every level after the
refine-end mend and their sign-offs, with the metal revision laid out from its own RTL, and
``sylph_rpe_100_meco-placed.png``, ``sylph_rpe_100_meco-routed.png``, ``sylph_rpe_100_meco-spares.png``
and ``sylph_rpe_100_meco-spare-cells.csv`` show its layout and list its spare groups. ``refine-end-meco-signoff.rst`` records the
metal revision's sign-off on that layout, the routed check's new failing case and the read-back's
mended reference comparison. ``release-1.6.rst`` records the release run of all five levels on
the mended RTL.
