Timing ECO
==========

The second revision raises the hold uncertainty from 40 to 60 ps and lowers the maximum transition
from 1.5 to 1.0 ns. ``make eco`` runs ``eco/eco.tcl`` on the routed base of commit 8f7d73c with the
base's extracted parasitics. The SRAMs, pins, power grid and clock tree stay as built, and every
start cell is locked while the new cells are placed.

What the limits caught
----------------------

The base was repaired below 1.0 ns and padded for 60 ps of hold already (R9), so the ECO had little
to mend. With the ECO's constraints the base showed:

.. code-block:: text

    Pins over 1.0 ns before the ECO: 79
    Hold WNS before the ECO: slow 0.244, fast 0.021

The 79 pins lie on four nets at ss_100C_1v60: three in the logic with 30 to 34 loads each, between
1.00 and 1.03 ns, and the net into one SRAM data input (``u_sig.u_macro/din0[12]``, 1.037 ns). No
endpoint missed hold, and repair padded 27 endpoints that met it narrowly.

Fix
---

Repair kept 8% of the transition limit and 15 ps of hold in hand, for the difference between the
router's extraction and the sign-off's, so it took 19 nets:

.. code-block:: text

    [INFO RSZ-0034] Found 19 slew violations.
    [INFO RSZ-0038] Inserted 19 buffers in 18 nets.
    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-0032] Inserted 20 hold buffers.

Antenna repair then mended three violations on the new wires with 13 diodes, as in the base. The
router's own cure was left off, because in a first trial it added a buffer with an open
output (``antload1``), which serves no function.

.. list-table::
   :header-rows: 1

   * - Figure, router's extraction
     - Base (8f7d73c)
     - ECO
   * - Pins over 1.0 ns at ss
     - 79
     - 0
   * - Hold WNS at ff with 60 ps uncertainty
     - +0.021 ns
     - +0.079 ns
   * - Hold WNS at ss with 60 ps uncertainty
     - +0.244 ns
     - +0.420 ns
   * - Setup WNS at ss
     - +0.752 ns
     - +0.752 ns
   * - Cells added, resized, start cells moved
     -
     - 52, 0, 0
   * - Routing DRC, antennas
     - 0, 0
     - 0, 0

``runs/eco-cells.csv`` lists the 52 cells with the worst transition, setup slack and hold slack over
the start pins around each one, before and after. The transition buffers brought their nets from at
most 1.037 ns to at most 0.849 ns, at a cost of setup slack on those pins (least 1.294 ns before,
0.846 ns after). The hold buffers raised their endpoints' hold slack at ff from at least +0.020 ns to
at least +0.079 ns.

Checks
------

``make check-eco`` compares the ECO's DEF with the base's (52 cells added, 0 resized, no start cell
moved or removed, against 1,500 cells and 10 um) and runs the routed check with the ECO's constraints
in both modes at both corners (no pin over 1.0 ns, no endpoint under 60 ps of hold). It fails on a copy
of the ECO layout with one start cell moved 20 um (``make check-eco-fault``).

The whole sign-off of the ECO revision runs ``signoff/sylph_rpe_eco.toml``: the same locked limits,
60 ps of hold uncertainty on both clocks, the ECO's constraints in both modes, and a ``[frozen]``
table that holds ports, logic, clock tree, placement, pins, pin order and outline to the routed base.
The locked limits set the base's 1.5 ns maximum transition, which the configuration cannot tighten,
so the 1.0 ns limit stands in the ECO's constraints, which the sign-off's electrical check reads.

``make signoff-eco SIGNOFF_FLAGS=--record`` on commit 65196f3 passes:

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  frozen       7 of 7 items passed
    figures: ... power_mw=157.24 period_ns=11.111 setup_slack_ns=0.83252 hold_slack_ns=0.073916 ...
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The sign-off's frozen check counts 39 cells added, since it leaves the 13 diodes out, and 89 nets
routed again. Its figures are in ``signoff.csv`` under ``sylph_rpe_eco`` and its verdict lines in
``excerpts/signoff-eco.txt``.
