Metal revision's sign-off after the refine-end mend
===================================================

The metal revision ``sylph_rpe_100_meco`` was laid out anew from its mended RTL by the stages of
commit 1a29340 (run record "Refine end at the port: new layouts of every level"), and its whole
sign-off had not run on that layout. This run signed it off with ``make LEVEL=sylph_rpe_100_meco
signoff-meco SIGNOFF_FLAGS=--record`` in the project's build. No stage script, constraint, RTL or
setting changed after 1a29340, so the stages' stamps held and the target started from the routed
layout that the build kept.

The routed check's failing case
-------------------------------

The first attempt, on commit 0c6be40, stopped in ``check-routed-fault`` before the sign-off. The
failing case did not fail on the clock tree's slew:

.. code-block:: text

    PASS clock_tree_slew: 18918 pins, worst 0.430 ns at clkbuf_2_1__f__000560_/A, limit 1.0 ns
    make: *** [Makefile:313: check-routed-fault] Error 1

The case takes ``clkbuf_3_0_0_core_clk`` to ``clkbuf_1`` and expects the next level's input over
1.0 ns. In the revision's new tree that branch drives a single buffer, ``clkbuf_4_0__f_core_clk``,
on a short wire, so the weak cell still meets the limit. In the grade's tree the same branch drives
two fourth-level buffers across the die. Commit 6902950 weakens every third-level branch named
``clkbuf_3_N_0_core_clk`` to the smallest cell of its kind, and the check's pattern also takes the
tree builder's ``__f`` names. The new case fails as it must on all four routed layouts that run
it, by ``make check-routed-fault`` of each level:

.. list-table::
   :header-rows: 1

   * - Level
     - Worst clock-tree slew in the failing case
   * - Base
     - 2.834 ns at ``clkbuf_4_0_0_core_clk/A``
   * - 100 MHz grade
     - 2.636 ns at ``clkbuf_4_1_0_core_clk/A``
   * - Metal revision
     - 3.076 ns at ``clkbuf_4_5_0_core_clk/A``
   * - Compact derivative
     - 2.810 ns at ``clkbuf_4_0_0_core_clk/A``

The whole sign-off
------------------

The second attempt, on commit 6902950, ran every own check of the target and then the sign-off:

.. code-block:: text

    PASS  frozen       4 of 4 items passed, 375 s
    PASS  slack        45 of 45 items passed, 422 s
    PASS  electrical   19 of 19 items passed, 418 s
    PASS  ir           2 of 2 items passed, 716 s
    PASS  lvs          10 of 10 items passed, 1098 s
    PASS  drc          3 of 3 items passed, 1888 s
    SIGNOFF PASS sylph_rpe_100_meco: 30 passed; not applicable: rebuilt, levels, faults, record

Against the metal-only revision of release 1.5, which was 15 spare cells on the grade's layout of
release 1.3:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (1f36069)
     - New layout (6902950)
   * - Setup WNS at ss, ``func`` / ``shift``
     - +0.390 / +11.59 ns
     - +0.071 / +10.484 ns
   * - Hold WNS at ff / ss, 60 ps
     - +0.041 / +0.273 ns
     - +0.064 / +0.326 ns
   * - Worst transition at ss
     - 0.854 ns
     - 0.729 ns
   * - Hold buffers
     - 0.56%
     - 2.32%, 4,919 cells (routed check)
   * - Cells after synthesis
     - 65,693
     - 65,802
   * - Static IR drop, worst rail
     - 0.048%
     - 0.048% (0.86 mV)
   * - Power on the workload
     - 122.7 mW
     - 120.3 mW
   * - Frozen items
     - 13 of 13 against the rebuilt grade
     - 4 of 4 (ports, pins, pin order, outline) against the grade's routed layout

The worst setup path is the stripe link's input ``stripe_row[5]`` into ``u_stripe_rx``, as in the
partial sign-off of the same layout (+0.071 ns). The mutants run caught 30 of 30 and 18 of 20
control mutants, and 90 and 98 survive as in the base and the grade.

The read-back's reference comparison
------------------------------------

The grade's read-back on 1a29340 had failed one item of its reference session, which times the
netlist with the sign-off's own parasitics and constraints and expects the sign-off's slacks:

.. code-block:: text

    FAIL reference/ports: 32796 endpoints of sign-off paths from or to a port, 0 not found (),
         largest difference +0.000017 ns (max at u_corr_search.next_window[3][22]$_DFFE_PP_/SCE)

The sign-off lists two setup lines for that endpoint, 18.434788 and 18.434804 ns, both from
``scan_en``. In the same session the pin's slack property read 18.434805 ns for rising data,
while ``report_checks -rise_to`` on the pin gave the path delay from ``scan_en``, whose input delay
counts from a ``ring_clk`` reference pin, at 18.434788 ns, equal to the sign-off's. The session had
compared the sign-off's reported paths with the graph's pin slack. Commit 0701445 takes each
endpoint's slack from its worst reported path in every path group, and keeps the item's 0.00001 ns.
The read-back of every level then ran again on the same sign-off folders:

.. list-table::
   :header-rows: 1

   * - Level
     - Reference item, largest difference
     - Ports of the views, largest difference
   * - Base and ECO (``make read-views``)
     - 0.000002 ns
     - 2.9 ps
   * - 100 MHz grade (``make read-views-level``)
     - 0.000002 ns (0.000017 ns before)
     - 1.2 ps
   * - Compact derivative (``make read-views-level``)
     - 0.000002 ns
     - 3.2 ps
   * - Metal revision (in ``make signoff-meco``)
     - 0.000002 ns
     - 1.5 ps

Commit 7adcc3b adds a failing case for the item to ``make read-views-fault``: the reference session
gets a copy of the sign-off listing with every setup line of its first port endpoint 1 ps lower, and
must fail there. It failed as it must for the base (+0.001001 ns at ``scan_out[3]``), the grade
(+0.001000 ns at ``scan_out[17]``) and the compact derivative (+0.001000 ns at ``scan_out[21]``).

With that, ``signoff/pending`` lost its rows for the grade's read-back and for the metal revision's
whole sign-off, and keeps the ``tool:`` row of the metal revision's early sign-off. That early
sign-off ran again on the synthesized netlist after the change and fails the same four scan-port
exceptions as matching no path.

What was not run
----------------

``make signoff`` from a clean checkout was not run on these commits. The levels' sign-offs ran by
their own targets in the project's build, the base, the ECO, the grade and the compact derivative
on 1a29340 and the metal revision on 6902950. The metal revision's read-back and power breakdown
ran inside its target, with the read-back script of 0701445, which was committed while its sign-off
ran. The release run of commit 5f56fa4 then ran ``make signoff`` in a fresh clone (run record
"Release 1.6").
