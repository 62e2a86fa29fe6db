First placement of the integrated RTL
=====================================

The first run of the whole layout flow took the integrated RTL at LANES=8 from synthesis to
detailed placement in about 20 seconds on 8 threads. Synthesis gave 82,972 cells, 19,096 of them
flip-flops, against the plan's estimate of 36,000 cells. Timing at ss_100C_1v60 met with ideal
clocks, 5% OCV and 0.33 ns of setup uncertainty.

The scan chains did not fit. With 16 scan ports, 15 on ``core_clk`` and one on ``ring_clk``, the
stitching stage gave the core chains 1,264 flip-flops each, and the floorplan check failed:

.. code-block:: text

    Scan flip-flops on core_clk: 17697
    Scan flip-flops on ring_clk: 1399
    FAIL chain/0: 1264 flip-flops on core_clk more than 1000 flip-flops
    FAIL full_scan: 18156 flip-flops in chains, 940 scan flip-flops outside them, 0 plain flip-flops

The ring domain also needs two chains, not one. The RTL was changed to 24 scan ports: chains 0 to
21 on ``core_clk`` and chains 22 and 23 on ``ring_clk``. The shift-mode constraints, the layout
additions and the stitching settings follow that split. The stitching stage now warns of an overlong
chain and goes on, so that placement and timing are still reported, and the floorplan check fails
it.

The check also stopped at the flip-flops whose scan input repair had moved behind an inverting
buffer (``bufinv``) or an inverter pair. Both are legal in a chain, so the check now follows them.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
   * - Cells after synthesis
     - 82,972
   * - Flip-flops
     - 19,096
   * - Setup WNS / TNS
     - +0.780 ns / 0
   * - Hold WNS (ideal clocks)
     - +0.274 ns
   * - Utilization after detailed placement
     - 55.1%
   * - Longest core chain
     - 1,264 flip-flops (limit 1,000)

Not run: clock tree, routing and every check after them. The equivalence check of this netlist was
inconclusive (see ``equivalence.rst``).
