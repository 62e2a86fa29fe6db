Placement with 24 scan chains
=============================

The RTL at commit ef07fba (LANES=8) synthesizes to 69,957 cells: 15,295 flip-flops, 502 buffers,
2 tie cells, the clock gates ``u_cg_lanes`` and ``u_cg_refiner`` and the eight SRAMs. The standard
cells take 0.704 mm2. Without buffers and ties the netlist has 69,453 cells.

With 24 scan ports the chains fit. Stitching by location gives 22 core chains of 631 or 632
flip-flops and two ring chains of 698 and 701. The 15 synchronizer first stages are each followed
by their second stage, and the floorplan check passes on every item.

.. code-block:: text

    Floorplan netlist: cells and taps 0.862 mm2, macros 2.276 mm2, 51.3% of the 6.114 mm2 core
    At 45%: 6.974 mm2, 3234 x 2156 um at 1.5:1
    PASS chain/22: 698 flip-flops on ring_clk
    PASS floorplan check

The floorplan netlist (scan flip-flops, taps and macros) fills 51.3% of the plan's 3.03 x 2.02 mm
core, not 45%. The outline stays at the plan's estimate until RTL freeze, when it is set from the
measured area, which is now 3.23 x 2.16 mm.

The worst setup paths run through the resampler's chord difference and the first correlation lane:

.. code-block:: text

    u_resampler.chord_dz[15]$_DFF_P_/D                          10.30    9.70    0.60 (MET)
    u_corr_search.g_lane[0].u_lane.difference[15]$_DFF_P_/D     10.31    9.58    0.73 (MET)
    stripe_credit (output)                                       3.56    2.72    0.83 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - This run
   * - Cells after synthesis
     - 82,972
     - 69,957
   * - Flip-flops
     - 19,096
     - 15,295
   * - Setup WNS / TNS
     - +0.780 ns / 0
     - +0.602 ns / 0
   * - Hold WNS (ideal clocks)
     - +0.274 ns
     - +0.380 ns
   * - Nets over 1.0 ns / over 1.5 ns
     - not counted
     - 2 / 0
   * - Global placement overflow
     - 0.0998
     - 0.0996
   * - Utilization after detailed placement
     - 55.1%
     - 51.9%
   * - Floorplan check
     - fails (chains)
     - passes

The early sign-off (``make early``) gives SIGNOFF PARTIAL with nothing failing. Not run: clock tree
and routing, so hold, clock slew and the router's figures are still open.
