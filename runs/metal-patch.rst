Metal-only change: patch and spare budget
=========================================

The metal revision ``sylph_rpe_100_meco`` takes its change of function on the spare cells that
release 1.3 placed in the 100 MHz grade (Sylph-RPE specification, section Metal revision of the 100
MHz grade). This record gives the budget read from the routed grade before any edit, the mappings
that were tried, and the assignment that was kept in ``eco/metal_patch.tcl``.

Budget
------

``make metal-budget`` reads the rebuilt grade's routed DEF, which ``make grade-start`` found equal to
release 1.3's digests. It printed:

.. code-block:: text

    DROPPED    bit 15 at ( 2377.7,  957.4), all 16 bits within x 2358.0-2427.0, y 957.4-1014.6
    ORDER_ERR  bit 15 at ( 2413.6,  903.0), all 16 bits within x 2318.9-2413.6, y 892.2-965.6
    INCOMPLETE bit 15 at ( 2386.0,  984.6), all 16 bits within x 2312.9-2386.0, y 933.0-990.1
    OVERRUN    bit 15 at ( 2437.1,  935.7), all 16 bits within x 2311.0-2439.4, y 835.0-935.7
    RING_ERR   bit 15 at ( 2423.7,  889.4), all 16 bits within x 2358.0-2453.2, y 813.3-897.6
    read data bit 0 at ( 2362.1,  753.4)
    read data bit 1 at ( 2353.4,  756.2)
    read data bit 4 at ( 2356.6,  628.3)
    box of these registers: x 2311.0-2453.2, y 628.3-1014.6
    Groups within 250 um of the box: 12
      spare_6_22   centre ( 2311.0,  709.9),     0 um from the box
      spare_8_22   centre ( 2310.8,  909.8),     0 um from the box
      spare_6_24   centre ( 2512.6,  708.6),    59 um from the box
      spare_8_24   centre ( 2512.8,  910.1),    60 um from the box
      spare_10_22  centre ( 2310.7, 1109.1),    95 um from the box
      spare_7_21   centre ( 2212.0,  809.8),    99 um from the box
      ...

Each of the 12 groups holds the release 1.3 mix, so within reach there are 12 of each of
``mux2_1``, ``and2_1``, ``or2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``buf_2`` and ``buf_8``,
and 24 of each of ``nand2_1``, ``nor2_1`` and ``inv_2``. The Liberty at ss gives 1.0 ns of output
transition at 62.9 fF for ``nand2_1``, 34.0 fF for ``nor2_1``, 131.2 fF for ``buf_2``, 71.9 fF for
``mux2_1`` and 76.8 fF for the counters' ``sdfrtp_1``.

The event nets came from a signature simulation of the grade's netlist, which named for each
counter the one net through which its event enters the incrementer: ``u_buffer_ctrl.dropped``,
``net2139`` (ORDER_ERR), ``net2972`` (INCOMPLETE, active low), ``net4949`` and ``net4950``
(OVERRUN, both polarities) and ``net2021`` (the ring-reset term of RING_ERR's event). The same
simulation found the decodes of the ID address (``_030933_``, active low, from an ``or3b_1``) and
the STATUS address (``_030939_``), and the read values of data bits 0, 1 and 4 ahead of their
registers' enable logic. Every event comes from the west of the counters, and every bit 15 stands
east of the spare groups that lie beside the events.

Mappings tried
--------------

Each mapping was routed and timed by the level's flow on a copy of the grade's routed database.
The figures are the router's own extraction at ss, which gives about 8% more capacitance than the
sign-off's.

.. list-table::
   :header-rows: 1

   * - Mapping
     - Pins over 1.0 ns
     - Worst
     - Cause
   * - A: counter gates in ``spare_8_22`` and ``spare_10_22``, count-full logic and RING_ERR's gate
       in ``spare_8_24``, ID bits in ``spare_6_22``
     - 34
     - 1.56 ns on DROPPED's bit 15
     - each bit 15 ran to two groups 200 um apart, one on each side of the counters, and the ID
       decode (an ``inv_1`` with 7 loads) ran 233 um to ``spare_6_22``
   * - B: count-full logic moved to ``spare_8_22`` beside three of the gates, two buffers there
       carrying bits 15 of DROPPED and RING_ERR on to ``spare_10_22`` and ``spare_6_22``
     - 6
     - 1.16 ns on the ID decode
     - the ``or3b_1`` of the active-low ID decode ran 182 um to ``spare_6_22``
   * - C (kept): bit 0 of ID by tying off its ID term, bit 1's gate in ``spare_8_22``, OVERRUN's bit
       15 buffered in ``spare_8_24`` and its event blocked on its active-low side in ``spare_10_22``
     - 1
     - 1.06 ns on ``u_dist_even.u_macro/din0[4]``
     - the grade's own, which the grade's sign-off reads at 0.854 ns; no net of the change

In mapping C, bit 0 of ID needs no spare cell. Its read value is a NAND of active-low terms, and the
ID term is the active-low ID decode on input C of ``_083368_``. Tied to ``spare_8_22``'s tie cell
high, that input drops the ID term, so ID reads 0 in bit 0 and every other register reads as
before. The equivalence proof with the patched RTL holds this, as it holds the rest of the patch.

Assignment
----------

``make metal-spares`` writes ``runs/sylph_rpe_100_meco-spares.csv`` from ``eco/metal_patch.tcl``,
the routed DEF and the sign-off's slow parasitics. Each output's load is its wire capacitance at max
RC and its pins, against the load at which the cell reaches 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
     - Output to farthest pin
     - Load
   * - ``spare_8_22_nor0``, ``nor1``, ``nand0``
     - count full among DROPPED, ORDER_ERR, INCOMPLETE and OVERRUN
     - 4 to 7 um
     - 3.4 to 4.7 fF
   * - ``spare_8_22_oai0``, ``inv1``, ``nand1``
     - STATUS bit 4 (count full with RING_ERR) into the read value of data bit 4
     - 98 um
     - 23.3 fF of 62.9 fF
   * - ``spare_8_22_mux0``
     - ORDER_ERR event blocked by bit 15
     - 38 um
     - 12.1 fF of 71.9 fF
   * - ``spare_8_22_or0``
     - INCOMPLETE event, active low, blocked by bit 15
     - 60 um
     - 25.9 fF of 68.7 fF
   * - ``spare_8_22_and0``
     - read value of data bit 1, set for ID
     - 199 um
     - 33.2 fF of 65.3 fF
   * - ``spare_8_22_buf0``, ``buf1``
     - bits 15 of RING_ERR and DROPPED to ``spare_6_22`` and ``spare_10_22``
     - 202 and 205 um
     - 33.2 and 38.0 fF
   * - ``spare_8_24_buf1``
     - bit 15 of OVERRUN to ``spare_8_22`` and ``spare_10_22``
     - 394 um
     - 82.8 fF of 412.2 fF
   * - ``spare_10_22_mux0``
     - DROPPED event blocked by bit 15
     - 166 um
     - 30.7 fF of 71.9 fF
   * - ``spare_10_22_or0``
     - OVERRUN event, active low, blocked by bit 15
     - 190 um
     - 37.2 fF of 68.7 fF
   * - ``spare_6_22_mux0``
     - RING_ERR event blocked by bit 15, on its ring-reset term
     - 130 um
     - 23.3 fF of 71.9 fF

The outputs of the two ``nor2_1`` and the ``o21ai_1`` stay inside ``spare_8_22``. The patch takes 15
cells in 4 groups: 3 ``mux2_1``, 2 ``or2_1``, 1 ``and2_1``, 2 ``nand2_1``, 2 ``nor2_1``, 1
``o21ai_1``, 1 ``inv_2``, 1 ``buf_2`` and 2 ``buf_8``. Of each type within reach at least 75% is
left unused (9 of 12 multiplexers, 22 of 24 NAND and NOR gates). No spare flip-flop is used, and no
cell is added, removed, resized or moved, which the frozen check holds.
