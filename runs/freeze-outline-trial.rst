Outline of the RTL freeze, first trial
======================================

The frozen outline must make the floorplan netlist (3.106 mm2 of cells with scan, taps and the eight
SRAMs, commit 3a45552) fill 45% of the core, which at 1.5:1 is 3.219 x 2.146 mm. A trial moved the core
to that size, widened the gaps between the SRAMs from 60 to 125 um to keep the side channels at
55.8 um, and ran the flow through routing and the routed check. It was not committed.

Placement and routing were clean, but the routed check failed on the core clock tree:

.. code-block:: text

    Clock core_clk at slow: 13188 registers, insertion 2.922 to 3.545 ns, mean 3.048, skew 0.623 ns
      earliest u_corr_search.best_curvature[18]$_DFFE_PP_/CLK, latest u_sig.p0_rdata[24]$_DFFE_PP_/CLK
    FAIL clock/core_clk/slow/registers: 0.497 ns from the mean at most, window 0.300 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.03 x 2.02 mm (signed off)
     - 3.219 x 2.146 mm (trial)
   * - Setup WNS at ss_100C_1v60, router's extraction
     - +0.79 ns
     - +0.357 ns
   * - Hold WNS at ff_n40C_1v95
     - +0.062 ns
     - +0.042 ns
   * - core_clk skew at slow
     - 0.278 ns
     - 0.623 ns
   * - Pins over 1.0 ns at slow
     - 74
     - 58

The latest sinks are the capture registers beside ``u_sig``, which the wider gaps moved further from
the tree's root, while the band's logic stayed in the middle of the core. The larger outline therefore
needs the tree built with a skew bound, or its macro-side capture registers balanced by hand, before
it can replace the estimate. Until then the signed-off layout keeps the plan's 3.03 x 2.02 mm core at
51.8%, and the RTL freeze is not declared.
