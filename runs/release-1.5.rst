Release 1.5
===========

Release 1.5 is commit 1f36069. It adds the compact derivative ``sylph_rpe_compact``, the base's RTL
laid out again in a 3,040 x 1,680 um slot with the qualification's 60 ps of hold uncertainty and
1.0 ns transition limit (Sylph-RPE specification, section Compact derivative). The base, its timing
ECO, the 100 MHz grade and its metal revision stay release 1.4's. This record gives the release run,
one ``make signoff`` of a fresh clone of 1f36069 that signed off all five levels.

The release run
---------------

The run was built from a fresh clone of commit 1f36069, laid beside the project's checkout so that
the sign-off found the locked limits, with an empty ``build`` folder, by one command:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` rebuilt and signed off the base, the ECO, the grade and the metal revision as in
release 1.4, with their own checks and the read-back of their views, and then built the compact
derivative from synthesis to its views, ran its own checks, its whole sign-off, the read-back of its
views and the breakdown of its power. It ended with exit status 0 after 15,200 s (253 minutes) on this
machine's 15 cores, with signoff 1.6d (verdict lines in ``runs/excerpts/release-1.5.txt``):

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS start database: 60 items equal to eco/sylph_rpe_100_release13.digests
    PASS  frozen       13 of 13 items passed, 554 s
    SIGNOFF PASS sylph_rpe_100_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release make rc=0 in 15200 s

The lock check found all 18 locked files (the three limits files, the testbench and its cases)
present and unchanged, and no pending row off the locked list, in all five sign-offs. ``--record`` wrote every level's figures into the clone's
``runs/signoff.csv``, which after the run was byte for byte the committed file, so each figure of the
five levels is the one already recorded. The compact derivative's routed DEF and every hand-off view
(GDS, abstract, netlist, Liberty and parasitics of each corner, constraints of each mode) are byte
for byte those of the project's own build, in which the level was first signed off (run record
"Compact derivative: closure").

Own checks
----------

Every own check of the five levels ran inside ``make signoff`` and passed, and each failing
demonstration failed as it must. The base's, the ECO's, the grade's and the metal revision's are
those of release 1.4 (run record "Release 1.4"). The compact derivative's are listed in the run
record "Compact derivative: closure": the routed check in both modes at both corners and its faulty
copy, the floorplan check and its two failing cases, the pins against the level's table and the
pin stage's failing cases, the supply join at the new slot and the case half a pitch off, scan shift
through all 24 chains and a faulty netlist, the four-state and clock-gate checks, equivalence of the
routed netlist with the RTL, the spare-cell list with its share check and its failing case, one
spare group through the kit's DRC deck and its fault, and the read-back of the views.

Comparison with release 1.4
---------------------------

``make compare-release RELEASE_BUILD=...`` compared the run's build with release 1.4's build, made
from a fresh clone of 8f59645 in the same way. All 60 items passed (each line in
``runs/excerpts/release-1.5.txt``): the RTL of the base, the grade and the metal revision (with its
patches and patched copies), every netlist, routed DEF section and GDS, and every hand-off view of
the four levels are the same as release 1.4's. Some of the lines:

.. code-block:: text

    PASS rtl of design.json: 30 of 30 files with the hashes of 8f59645
    PASS rtl of designs/sylph_rpe_100.json: 30 of 30 files with the hashes of 8f59645
    PASS rtl of designs/sylph_rpe_100_meco.json: 30 of 30 files with the hashes of 8f59645
    PASS base DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS ECO GDS: cells, instances and shapes on every layer same
    PASS grade DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS metal revision DEF: sections VIAS, COMPONENTS, PINS, SPECIALNETS, NETS: same; header and rows same
    PASS metal revision GDS: cells, instances and shapes on every layer same
    PASS metal revision sylph_rpe_shift.sdc: same bytes
    PASS release comparison

The compact derivative beside the base
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``sylph_rpe``
     - Compact ``sylph_rpe_compact``
   * - Die
     - 3,247 x 2,172 um (7,052,484 um2)
     - 3,040 x 1,680 um (5,107,200 um2)
   * - Utilization of the core, routed
     - 46.2%
     - 64.3%
   * - Setup WNS at ss, ``func`` / ``shift``
     - +0.683 / +9.678 ns
     - +0.606 / +10.657 ns
   * - Hold WNS at ff (uncertainty)
     - +0.046 ns (40 ps)
     - +0.074 ns (60 ps)
   * - Power on the workload
     - 159.3 mW
     - 163.2 mW
   * - Wire length
     - 4,399,539 um
     - 4,402,757 um
   * - Static IR drop, worst rail
     - 0.068%
     - 0.074%
   * - Throughput, latency
     - 2,250 and 4,439 cycles
     - 2,250 and 4,439 cycles
