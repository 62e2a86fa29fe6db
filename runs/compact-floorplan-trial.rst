Compact derivative: floorplan trial
===================================

The compact derivative ``sylph_rpe_compact`` lays the base's RTL out in a 3,040 x 1,680 um slot
(plan, section Compact derivative). Its synthesized netlist is byte-identical to the base's
(``make synth-shared``), so the trial judged only the floorplan. Two edge channels were taken
through global route with ``make LEVEL=sylph_rpe_compact build/sylph_rpe_compact/flow/13_global_route.odb``,
on commit c6900cd with the level's first files in the work tree:

* 100 um edge channels, band 618.5 um high between the rows (build folder ``sylph_rpe_compact``).
* 70 um edge channels, band 680.6 um high (``TRIAL_EDGE_CHANNEL=70`` and a build folder of its own).

Both had the base's rows and orientations, 65 um gaps, 46.0 um side channels, the grade's spare
cells with a dense-lattice threshold of 90 registers, no placement blockage in the gaps, and every
south pin moved 103.5 um west with the gap between ``u_prof2`` and ``u_sig``. The refiner's region
(24,246 cells, 245,054 um2, sized at 0.45) did not fit between the distance banks in either band, so
it took the whole band height and widened west to x = 2,088.6 um (100 um) and 2,171.5 um (70 um).

Results
-------

Setup is the worst of the ``12_cts_repair`` report (after the trees, placement estimate). The worst
paths are from ``flow/report_groups.tcl`` on the detailed placement with the placement estimate and
ideal clocks. Densities count standard cells without taps over the band and over the refiner's
region of the detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 um channels
     - 70 um channels
   * - Global route
     - fails (GRT-0116)
     - fails (GRT-0232)
   * - Die asking for more than detailed routing can fill
     - 4%, up to 275% at (1,559, 497) um
     - 1%, up to 227% at (1,463, 455) um
   * - Congestion report, items and excess demand
     - 4,937 items, 16,320 tracks
     - 1,271 items, 4,644 tracks
   * - Nets across the band's edge against tracks
     - 1,721 against 1,434
     - 420 against 300, at the gap between ``u_prof2`` and ``u_sig`` only
   * - Setup WNS at ss after the trees
     - +0.714 ns
     - +0.657 ns
   * - Hold WNS at ff after the trees
     - +0.029 ns
     - +0.034 ns
   * - Band density
     - 40.0%
     - 39.6%
   * - Refiner region density
     - 47.7%
     - 47.8%
   * - Cells in the edge channels and gaps
     - 41,816 and 50,008 um2
     - 4,677 and 27,137 um2
   * - Worst far-port read (``u_cal_even`` ``dout1``)
     - +2.540 ns
     - +2.327 ns
   * - Stripe inputs, credit
     - +1.556, +0.820 ns
     - +1.134, +1.658 ns
   * - Refiner interpolation, multipliers
     - +0.356, +0.515 ns
     - +0.314, +0.674 ns
   * - Spare cells
     - 79 groups, 1.23%
     - 85 groups, 1.33%

With 100 um the placer filled both edge channels and the gaps with band logic (placed picture), and
every net from that logic to the band had to pass a gap. Most of the excess demand stood in the gaps,
on met2 and met4, in both rows. With 70 um the channels held almost nothing but the far ports'
registers, and what was left crowded one place: the south row's gap between ``u_prof2`` and
``u_sig``, which carried the ring's 38 pins, the 49 scan and clock pins from beneath ``u_prof2``,
both banks' far ports and the logic placed in the gap. No group's setup depended on the channel, and
the far ports kept over 2.3 ns at both settings.

Choice and fixes
----------------

70 um edge channels were chosen. The next run added three fixes, each for a cause found above:

* Soft placement blockages over the gaps (``channel_blockages``), which keep logic out of them.
* The south pins split over two gaps in the base's order: ``core_clk`` and the scan ports move
  614.56 um west to the gap between ``u_cal_odd`` and ``u_prof2``, and the ring, ``scan_en``,
  ``core_rst_n`` and ``scan_mode`` stay 103.5 um west of the base's places.
* Routability-driven global placement (``place_routability``), which swells cells where the
  global routes crowd.

The spare cells' dense threshold was lowered to 60 registers, because 90 left the share under the
1.5% that the plan requires.

Result of the next run, whose layout settings and scripts are those of commit 84d777b: global route found 610 gcell edges
over their adjusted capacity, all with free tracks, and no overflow, with setup +0.222 ns at ss on
the global routes' estimate and hold +0.053 ns at ff. The gaps hold 2,243 um2 of cells (buffers),
the band 40.2% and the refiner's region 48.0%. Spare cells came to 124 groups, 1.92%. Detailed
routing then ended with no violation (run record "Compact derivative: closure").

.. image:: sylph_rpe_compact-placed.png
   :width: 100%
