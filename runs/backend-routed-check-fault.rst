Routed check on a bad layout
============================

``make check-routed`` reads the routed DEF with the extracted parasitics of one corner and holds
it to three targets in each mode at each corner: every register clock pin within 300 ps of its
clock's mean arrival (500 ps for the SRAM clock pins), hold buffers under 8% of the cell area, and
no more pins over 1.0 ns and endpoints under 60 ps of hold than the ECO's 1,500 cells can mend.

``make check-routed-fault`` damages a copy of the routed DEF in three ways and runs the check on
it at the slow corner in the functional mode. One inverter of the fourth level of the core_clk
tree is cut to its smallest size, the generic cells of synthesis are renamed as hold buffers, and
the repair and port buffers are cut to ``buf_1``. The check fails on each item that the damage
reaches, and passes the ring_clk tree, which was left alone:

.. code-block:: text

    FAIL hold_share: 40904 cells, 292041.3 of 850464 um2 (34.34%), under 8%
    FAIL clock/core_clk/slow/registers: 0.593 ns from the mean at most, window 0.300 ns
    FAIL clock/core_clk/slow/macros: 16 SRAM clock pins, 0.690 ns from the registers' mean at most, window 0.500 ns
    PASS clock/ring_clk/slow/registers: 0.030 ns from the mean at most, window 0.300 ns
    FAIL eco_load: 9989 pins over 1.0 ns and 79 endpoints under 60 ps of hold, at most 1500
    FAIL routed check: 4 items

The target passes only when the check exits with an error and names the hold share, the core_clk
registers and the ECO load. On the unchanged layout every item passes in both modes and at both
corners.

A first version of the check read the hold uncertainty from a variable that the mode's
constraints also set, so that a raised uncertainty hid every narrow endpoint instead of showing
it. The check now reads the constraints again with the ECO's 60 ps and counts the endpoints that
fail there.
