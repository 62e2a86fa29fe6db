Timing ECO
==========

The second revision raises the hold uncertainty from 40 to 60 ps and lowers the maximum transition
from 1.5 to 1.0 ns. ``make eco`` runs ``eco/eco.tcl`` on the routed base with the base's extracted
parasitics. The sections up to Checks record its first run, on the base of commit 8f7d73c. The
section "On the closure base" records the run on the present base. The SRAMs, pins, power grid and clock tree stay as built, and every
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

On the closure base
-------------------

The closure changed the resampler and the refiner's placement, so the ECO ran again on the new
routed base (run record "Closure of the layout review"). With the ECO's constraints the base showed
38 pins over 1.0 ns at ss and no endpoint under 60 ps of hold.

The first run put a ``buf_1`` in front of ``u_dist_odd.u_macro/addr0[8]`` and its eight antenna
diodes. Repair chose it on estimated wires, and once the net was routed the pin read 1.10 ns, worse
than the 0.958 ns of the base. The routed check passed that layout, because it judged the ECO by the
base's criterion, the load that the ECO may mend. It now holds the ECO layout to no pin over 1.0 ns
and no endpoint under 60 ps of hold, and failed on that layout. The ECO bars drive-1 buffers from
its transition repair (commit 6f8bcf8):

.. code-block:: text

    Pins over 1.0 ns before the ECO: 38
    [INFO RSZ-0038] Inserted 33 buffers in 32 nets.
    [INFO RSZ-0032] Inserted 13 hold buffers.
    [INFO GRT-0015] Inserted 37 diodes.
    Pins over 1.0 ns after the ECO: 0
    Hold WNS after the ECO: slow 0.356, fast 0.058

.. list-table::
   :header-rows: 1

   * - Figure, router's extraction
     - Closure base
     - ECO (6f8bcf8)
   * - Pins over 1.0 ns at ss
     - 38
     - 0
   * - Hold WNS at ff with 60 ps uncertainty
     - +0.031 ns
     - +0.058 ns
   * - Hold WNS at ss with 60 ps uncertainty
     - +0.283 ns
     - +0.356 ns
   * - Setup WNS at ss
     - +0.600 ns
     - +0.600 ns
   * - Cells added, resized, start cells moved
     -
     - 83, 0, 0
   * - Routing DRC, antennas
     - 0, 0
     - 0, 0

The 83 cells are 33 transition buffers (``buf_2`` to ``buf_6``), 13 hold buffers (``clkbuf_2``) and
37 diodes. The transition buffers brought their nets from at most 1.18 ns to at most 0.899 ns, at a
cost of setup slack on those pins (least 1.830 ns before, 1.628 ns after). The hold buffers raised
their endpoints' hold slack at ff from at least +0.034 ns to at least +0.097 ns.

``make signoff SIGNOFF_FLAGS=--record``, started on commit 4ebc41f with the ECO of commit 6f8bcf8,
passes the ECO revision:

.. code-block:: text

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  frozen       7 of 7 items passed
    figures: ... power_mw=159.29 period_ns=11.111 setup_slack_ns=0.68336 hold_slack_ns=0.045765 ...
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The worst transition is 0.932 ns at ss (``u_sig.u_macro/addr0[7]``), and the frozen check finds no
change to ports, logic, clock tree, placement, pins, pin order or outline, with 46 cells added and
113 nets routed again. Its verdict lines are in ``excerpts/signoff-eco-closure.txt``.

The requirements allow 1,500 cells added or resized. The own check counts every cell that the ECO
adds, diodes included, so 83 cells count against that limit. The sign-off's frozen check counts 46,
because it leaves the antenna diodes out. A diode is a cell that the ECO adds to the layout, so the
larger count is the one held to the limit.

On the sign-off's parasitics
----------------------------

From release 1.1 the ECO script reads the base's hand-off parasitics, which are now extracted as
the sign-off extracts them and hold about 7.6% less wire capacitance at ss than the router's own
extraction (run record "Standalone hand-off SDC"). The script and its limits are unchanged, but it
starts from other slacks and transitions, so it chooses other cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Pins over 1.0 ns before the ECO
     - 38
     - 39
   * - Hold at ff before the ECO, 60 ps uncertainty
     - +0.031 ns
     - +0.020 ns
   * - Cells added (transition buffers, hold buffers, diodes)
     - 83 (33, 13, 37)
     - 87 (29, 16, 42)
   * - Counted by the sign-off's frozen check, nets routed again
     - 46, 113
     - 45, 104
   * - Hold at ff after the ECO, whole ECO sign-off
     - +0.046 ns
     - +0.063 ns
   * - Worst transition at ss, whole ECO sign-off
     - 0.932 ns
     - 0.928 ns

The release 1.1 figures come from its ``make signoff`` (run record "Release 1.1"), and
``eco-cells.csv`` now lists its 87 cells. Nothing was moved, resized or removed.
