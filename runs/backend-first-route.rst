First routed layout
===================

The placed database of the integrated RTL (69,957 cells after synthesis, 15,295 flip-flops) went
through the clock tree, repair behind it, global routing with antenna repair, detailed routing and
fill in about three minutes on 8 threads. Every stage ran both corners in one session: ss_100C_1v60
with max RC and ff_n40C_1v95 with min RC. Detailed routing on met1 to met4 ended with no violation,
and global routing left no gcell edge without a free track.

The first run built the trees with a leaf slew aim of 250 ps at the slow corner. Sign-off of slack,
routing and antennas passed, but two checks failed:

.. code-block:: text

    fail slew/func/ss_100C_1v60: 6 pins over; worst _077099_/A 1.713 ns (at most 1.5), _077105_/B1 1.713 ns (at most 1.5)
    fail slew/func/tt_025C_1v80: 154.87 ps (at most 150), u_buffer_ctrl.refine_index[1]$_DFF_PP0_/CLK; 222 of 15295 pins over

The 1.713 ns pins hang on the net of ``scan_mode``, which fans out through one buffer to every reset
bypass. The functional constraints hold ``scan_mode`` at 0, and repair leaves the net of a port under
case analysis as it is, so its slew was never mended. The repairs behind the tree now free
``scan_mode`` for the electrical repair alone and restore the case analysis after it.

The clock pins were 5 ps over sign-off's 150 ps at the typical corner, because a 250 ps aim at the
slow corner leaves about 155 ps there. The leaf aim is now 200 ps, which added 204 tree buffers and
lengthened the core tree by 0.27 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Aim 250 ps
     - Aim 200 ps, scan_mode buffered
   * - Tree buffers, core_clk / ring_clk
     - 643 / 70
     - 784 / 133
   * - core_clk insertion and skew (tree, placement RC)
     - 3.25 to 3.33 ns, 80 ps
     - 3.52 to 3.56 ns, 39 ps
   * - Setup WNS at global route, slow
     - +0.256 ns
     - +0.182 ns
   * - Router violations
     - 0
     - 0
   * - Setup / hold slack (sign-off)
     - +0.713 / +0.057 ns
     - +0.532 / +0.038 ns
   * - Clock-pin slew at tt_025C_1v80 (sign-off)
     - 154.9 ps
     - 127.7 ps
   * - Pins over 1.5 ns at ss_100C_1v60 (sign-off)
     - 6
     - 0
   * - Pins over 1.0 ns / endpoints under 60 ps of hold
     - 46 / 0
     - 116 / 0
   * - Hold buffers
     - 33 cells
     - 112 cells, 0.05% of cell area
   * - Sign-off slack, electrical, clocks, routing, antenna
     - 3 of 5 pass
     - 5 of 5 pass

The worst hold slack is now in shift mode, from ``ring_rst_n`` to the first stage of its reset
synchronizer (+0.038 ns at ff_n40C_1v95). It stays positive under the ECO's 60 ps uncertainty
(+0.019 ns). The 116 pins over 1.0 ns lie on repair buffers near the south SRAM row, the worst at
1.209 ns, well inside the ECO's 1,500 cells.

Both runs protected antennas with gates whose output is left open, which the next run removed (see
``backend-antenna-diodes.rst``). Not run on these layouts: DRC, LVS, power and IR drop, and the
equivalence of the routed netlist.
