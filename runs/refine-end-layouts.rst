Refine end at the port: new layouts of every level
==================================================

Commit 0f7a941 ends the refine stage when the record's last word is taken at the wear port, not when
the refiner hands it to the wear output (Buffer control, section Normal operation). The change
removes the refiner's ``refine_done`` register and gives buffer control the wear output's
``record_sent``, so every level's netlist changes: 68,527 standard cells after synthesis in the base
and the compact derivative (68,589 before), 65,507 in the grade (65,560) and 65,802 in the metal
revision (65,693), with 15,278 flip-flops in each. Every level was laid out again from synthesis, the
timing ECO ran again on the new base, and the metal revision, whose metal-only patch named cells and
nets of the old grade's layout, was laid out anew from its own RTL with the grade's settings. This
record gives the runs that led to the layouts that were signed off, and the sign-offs.

Tests before the layouts
------------------------

The two new testbench runs fail on the RTL before the mend and pass after it, in the simulator:

.. code-block:: text

    bench: +test=backpressure +seed=2 +then=wear_hold_stream: FAIL in 2.0 s
        ERROR wear_hold_stream/2 core cycle 147065: register DROPPED during the stall reads 00000002, expected 00000003
        ERROR wear_hold_stream/2 core cycle 149304: record with sequence 3 that no open profile expects (header 8301f43f)
    bench: +test=edges +then=wear_hold_status: FAIL in 4.6 s
        ERROR wear_hold_status/1 core cycle 284239: register STATUS with 257 words taken reads 00000000, expected 00000009
        ERROR wear_hold_status/1 core cycle 284300: read calibration word 0: reply status 0, expected 1

With the mend all twelve runs passed for the base (17.8 s), the grade (28.2 s) and the metal
revision (23.4 s). The latency stays 4,439 cycles and the throughput one profile every 2,250 cycles.

What failed on the way
----------------------

First layouts (commit 0f7a941 with 56b008c). The grade's floorplan check failed chain 22 and full
scan, with 104 flip-flops outside the chains, because the chain trace did not count
``bufbuf_8``, which repair had put on the chain after ``u_ring_node.hold_data[15]``, as a buffer.
The chain was whole. Commit 56b008c widens the trace's pattern to every buffer and delay cell.

The base's floorplan check then failed chain 23:

.. code-block:: text

    FAIL chain/23: 700 flip-flops on ring_clk u_ring_reset_sync.stage\[0\]$_DFF_PN0_ feeds more than its second stage

Timing-driven placement had put the ring reset synchronizer's second stage 264 um from its first
and buffered the net between them with inverters. Commit 5863245 marks the net between the stages
of all 18 synchronizers do-not-touch before placement. The next base then passed its floorplan check
but failed the sign-off's antenna check on that net (ratio 444.77 on met2), since the router puts no
diode on a do-not-touch net, with every other check of the base passing except DRC, which was not
waited for. Commit 5a1c910 moves each second stage beside its first after global placement (the
farthest came from 49.1 um in the grade and 245.4 um in the compact derivative).

The grade's first routed check failed at ss:

.. code-block:: text

    FAIL clock/core_clk/slow/registers: 0.330 ns from the mean at most, window 0.300 ns
    FAIL eco_targets: 4 pins over 1.0 ns and 0 endpoints under 60 ps of hold, none allowed

The metal revision failed the same window at 0.323 ns. The earliest 32 registers of the grade were
all spare flip-flops, 0.26 to 0.33 ns before the mean, on small leaves of their own, while the
placement's estimate had put the whole tree within 0.13 ns. Commit 7c06f42 gives the grade and the
revision the routed repair stage that the compact derivative runs, which mended the transition, and
commit 1215e06 adds to that stage a clock buffer in front of the spare flip-flops of every leaf more
than 0.20 ns early, sized to bring the leaf nearest the mean, and frees any antenna diode that the
router had put beside a spare tie cell, which had failed the compact derivative's spare-cell check
on its routed layout (``spare_6_16_tie0`` beside ``ANTENNA_3095``).

The routed check's failing case weakened ``clkbuf_4_0_0_core_clk`` from ``clkinv_16``, which the new
base's tree had sized ``clkinv_8``, so the edit matched nothing. Commit d698caf weakens the third
level, whichever cell it is, and the case fails as it must (1.746 ns at ``clkbuf_4_0_0_core_clk/A``
in the base, 1.862 ns in the metal revision).

The layouts that were signed off
--------------------------------

All four layouts were built by the committed stages at commit 5cda9da. Figures from the routed check
with the hand-off extraction, worst over both modes:

.. list-table::
   :header-rows: 1

   * - Level
     - Setup WNS at ss
     - Hold WNS at ff, 60 ps
     - Registers from the mean, ss
     - Hold buffers
     - Spare clock buffers
   * - 100 MHz grade
     - +0.267 ns
     - +0.056 ns
     - 0.256 ns (0.330 ns before)
     - 3,816 cells, 1.75%
     - 9
   * - Metal revision
     - +0.072 ns
     - +0.064 ns
     - 0.255 ns (0.323 ns before)
     - 4,919 cells, 2.32%
     - 9
   * - Compact derivative
     - +0.631 ns
     - +0.058 ns
     - 0.106 ns
     - 86 cells, 0.06%
     - 0

The base's routed check gave +0.336 ns of setup at ss and +0.022 ns of hold at ff with 60 ps, 84
hold buffers (0.04%) and 7 pins over 1.0 ns at ss, which the ECO's limit mends and the base's 1.5 ns
allows. The timing ECO on it added 175 cells (108 buffers and 67 antenna diodes), resized none and
moved none, and left no pin over 1.0 ns (``make check-eco``).

Sign-offs
---------

Each level's whole sign-off ran by its own target in the project's build on commit 1a29340, one
after another, with ``SIGNOFF_FLAGS=--record``: ``make signoff-base`` (the base, the ECO and the
read-back of both revisions' views), then ``make LEVEL=sylph_rpe_100 signoff-grade`` and ``make
LEVEL=sylph_rpe_compact signoff-compact``. The metal revision's ``make LEVEL=sylph_rpe_100_meco
signoff-meco`` did not run, and no ``make signoff`` from a clean checkout was run on this commit. The verdict lines are in
``runs/excerpts/refine-end-signoff.txt``.

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The base and the ECO against their release 1.5 figures (which are release 1.3's), from the
sign-off's items, worst over both modes:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.5
     - Base, 1a29340
     - ECO, release 1.5
     - ECO, 1a29340
   * - Setup WNS at ss, ``func`` / ``shift``
     - +0.683 / +9.678 ns
     - +0.442 / +10.993 ns
     - +0.683 / +9.679 ns
     - +0.442 / +10.993 ns
   * - Hold WNS at ff / ss
     - +0.046 / +0.282 ns (40 ps)
     - +0.040 / +0.180 ns (40 ps)
     - +0.063 / +0.362 ns (60 ps)
     - +0.023 / +0.160 ns (60 ps)
   * - Worst transition at ss
     - 1.189 ns
     - 1.221 ns
     - 0.928 ns
     - 0.957 ns
   * - Cells added by the ECO (sign-off's count, without diodes)
     - not applicable
     - not applicable
     - 87 (45)
     - 175 (108)
   * - Static IR drop, worst rail
     - 0.068%
     - 0.068%
     - 0.068%
     - 0.068%
   * - Power on the workload
     - 159.3 mW
     - 159.3 mW
     - 159.3 mW
     - 159.3 mW

The grade against release 1.5 (release 1.3's figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Grade, release 1.5
     - Grade, 1a29340
   * - Setup WNS at ss, ``func`` / ``shift``
     - +0.393 / +11.594 ns
     - +0.267 / +9.537 ns
   * - Hold WNS at ff / ss, 60 ps
     - +0.041 / +0.273 ns
     - +0.055 / +0.325 ns
   * - Worst transition at ss
     - 0.854 ns
     - 0.645 ns
   * - Hold buffers
     - 1,286 cells, 0.56%
     - 3,816 cells, 1.75%
   * - Spare groups
     - 139, 2.1% of the cell area
     - 144, 2.2%
   * - Static IR drop, worst rail
     - 0.048%
     - 0.047%
   * - Power on the workload
     - 122.7 mW
     - 122.5 mW

Every own check and failing demonstration of the three levels passed inside their targets: the
routed checks and their failing case, the ECO check and its moved cell, scan shift through the 24
chains of the base's and the ECO's netlists and its faulty netlist, the pins and the pin stage's
failing cases, the supply join and the case half a pitch off, the grade's SRAM wrapper, gate-known
and spare-cell checks with the spare group's DRC, the abstract against the base's and its moved
pin, and the read-back of the base's and the ECO's views (within 2.9 ps of the sign-off).

The read-back of the grade's views failed one item of its reference comparison, which times the
netlist afresh with the sign-off's own parasitics and constraints and expects the sign-off's slacks:

.. code-block:: text

    FAIL reference/ports: 32796 endpoints of sign-off paths from or to a port, 0 not found (),
         largest difference +0.000017 ns (max at u_corr_search.next_window[3][22]$_DFFE_PP_/SCE)

The item allows 0.00001 ns, in ``shift`` at ff. Every port of the grade's views read back within
1.2 ps of the sign-off. The limit was not changed, and ``make LEVEL=sylph_rpe_100 signoff-grade``
ended with that error after its sign-off had passed. The power breakdown, which the target runs
after the read-back, then ran by its own target on the same sign-off: 122.5 mW, of it 56.8 mW in the
SRAMs. Why the fresh session differs by 17 fs at that endpoint was not found in this run; run record
"Metal revision's sign-off after the refine-end mend" gives the cause and the mend.

The compact derivative's whole sign-off passed with every own check of ``make signoff-compact``
and its failing cases, and its views read back within 3.2 ps. Its routed repair stage ran again on
1a29340 and left its final database as it was. Against release 1.5: setup +0.631 / +10.171 ns
(+0.606 / +10.657 ns), hold +0.058 / +0.285 ns at ff and ss with 60 ps (+0.074 / +0.385 ns),
worst transition 0.728 ns (0.784 ns), 86 hold buffers (168), IR drop 0.074% (0.074%), power
161.4 mW (163.2 mW), 64.3% of the core routed (64.3%).

What was not run
----------------

The whole sign-off of the metal revision did not run on commit 1a29340, because each level's
sign-off took 30 to 50 minutes and they ran one at a time. Its layout is the one in the table
above, built by the committed stages, and it passed its routed check, floorplan check, spare-cell
check and equivalence proof, and its testbench and register-file mutants passed in CI on 5cda9da.
A partial sign-off of its timing and frozen groups, ``signoff run signoff/sylph_rpe_100_meco.toml
--only timing,frozen``, ran on the same layout and passed its 9 checks: setup +0.071 / +10.484 ns at
ss, hold +0.064 / +0.341 ns at ff and ss with 60 ps, worst transition 0.729 ns, clock pins at
most 129.0 ps at tt, and ports, pins, pin order and outline unchanged against the grade. Until its
whole sign-off runs, the metal revision is not signed off on the mended RTL. ``make
signoff`` from a clean checkout was not run on this commit. The metal revision's whole sign-off ran
afterwards on the same layout (run record "Metal revision's sign-off after the refine-end mend").
