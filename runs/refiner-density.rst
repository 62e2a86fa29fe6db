Density over the refiner
========================

The floorplan lowers the placement density over the refiner, between ``u_dist_even`` and
``u_dist_odd``, with a partial placement blockage. The first setting, a limit of 45%, emptied the
region instead: the placer read the limit against its own target of 0.6 and pushed most of the
refiner west, away from the two banks that its pose multipliers read.

.. code-block:: text

    refiner region 660735 um2: cells 2520 area 25406 (3.8%), taps 1.7%
    refiner cells 99347 um2, 9% inside the region, centroid x 1975 um

Two more placements of the same netlist (RTL at commit ef07fba) were made, one without the limit
and one at 80%. A global route of each, with the layer adjustments of 0.45, 0.35, 0.1 and 0.1 on met1
to met4, was run outside the flow only to compare the two.

.. list-table::
   :header-rows: 1

   * - Limit
     - Refiner cells between the banks
     - Cell density over the region
     - Setup WNS
     - Trial global route
   * - 45%
     - 9%
     - 3.8%
     - +0.602 ns
     - not run
   * - none
     - 34%
     - 15.8%
     - +0.574 ns
     - 68 edges over the adjusted capacity by 69 tracks, all with free tracks
   * - 80%
     - 24%
     - 10.6%
     - +0.759 ns
     - 103 edges over the adjusted capacity by 166 tracks, all with free tracks

The limit is set to 80%. It keeps the refiner between its banks at a third less density than without
a limit, and neither global route overflows. The differences in setup slack are within the spread
of one placement draw. The channels between the SRAMs of a row hold few cells in all three
placements, so no soft blockage is set there.
