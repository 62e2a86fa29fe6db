Compact derivative: closure
===========================

The compact derivative was taken from the floorplan chosen in the run record "Compact derivative:
floorplan trial" (70 um edge channels, soft blockages in the gaps, south pins split over two gaps,
routability-driven placement) through clock trees, routing and GDS, and signed off with
``make LEVEL=sylph_rpe_compact signoff-compact SIGNOFF_FLAGS=--record`` in the project's build on
commit 462e5b4. The run gave ``SIGNOFF PASS sylph_rpe_compact: 29 passed``, every own check and
failing demonstration passed, and the level's first rows went into ``runs/signoff.csv``.

What failed on the way
----------------------

The first routed layout (commit 84d777b) routed with no violation and no antenna fault, but its
routed check failed at ss in both modes::

    FIGURE slew_over_1ns_slow 1
    FAIL eco_targets: 1 pins over 1.0 ns and 0 endpoints under 60 ps of hold, none allowed

The pin was ``u_cal_even.u_macro/addr0[7]`` at 1.034 ns. Its driver, an ``inv_2`` placed by repair
in the band, reached the macro's west pins by the west side channel at the die's edge, and antenna
repair hung 20 diodes on the wire. Repair before routing had judged the net on the global routes'
estimate, under 0.80 ns. Commit 462e5b4 adds a repair stage on the routed layout
(``flow/14_route_eco.tcl``): it times the layout with the hand-off extraction, keeps the clock
trees and every placed cell where they are, and mended five nets with six buffers and padded hold
with 48 buffers. 54 cells were added or moved and 107 nets routed again, with no violation left.
Hold at ff rose from +0.030 to +0.085 ns in the router's own timing, and setup stayed at +0.532 ns.

Sign-off figures against the base
---------------------------------

The base's figures are those of the release 1.4 run. Slack is the sign-off's, worst over both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base ``sylph_rpe``
     - Compact ``sylph_rpe_compact``
   * - Die
     - 3,247 x 2,172 um
     - 3,040 x 1,680 um (5,107,200 um2)
   * - Utilization of the core, routed
     - 46.2%
     - 64.3%
   * - Setup WNS at ss, ``func`` / ``shift``
     - +0.683 / +9.678 ns
     - +0.606 / +10.657 ns
   * - Hold WNS at ff / ss (uncertainty)
     - +0.046 / +0.282 ns (40 ps)
     - +0.074 / +0.385 ns (60 ps)
   * - Worst transition at ss (limit)
     - 1.189 ns (1.5 ns)
     - 0.784 ns (1.0 ns), ``u_cal_even.u_macro/addr0[5]``
   * - Hold buffers
     - 5 cells, 0.00%
     - 168 cells, 829.5 um2, 0.09%
   * - Placed cells, cell area
     - 78,337, 847,384 um2
     - 85,796, 897,377 um2
   * - Wire length, vias
     - 4,399,539 um, 698,604
     - 4,402,757 um, 724,255
   * - Clock latency and skew at ss
     - 2.93 ns, 0.24 ns
     - 3.34 ns, 0.25 ns
   * - Power on the workload
     - 159.3 mW, clock 21.7 mW
     - 163.2 mW, clock 25.0 mW
   * - Static IR drop, worst rail
     - 0.068%
     - 0.074% (1.34 mV)
   * - DRC, LVS, antennas, router
     - clean
     - clean

The routed wire is within 0.1% of the base's. The derivative has about 2.7 mm2 of open rows against
the base's 4.66 mm2, so the same logic fills 64% of the core instead of 46%. Its power is 3.9 mW (2.5%) above the base's, almost all on the clock: the tree is 0.4 ns
deeper, and it clocks 248 spare flip-flops that the base does not have. Hold took 168 buffers for
the 60 ps margin, against 5 for the base's 40 ps.

Routed checks and congestion
----------------------------

``make LEVEL=sylph_rpe_compact check-routed`` in both modes at both corners: hold buffers 0.09% of
the cell area, port registers within 0.135 ns of their clock's mean arrival (window 0.300 ns), the
SRAMs' clock pins within 0.141 ns of the registers' mean (window 0.500 ns), and the worst of 17,214
clock-tree pins 0.421 ns at ss and 0.200 ns at ff. No pin is over 1.0 ns, and no endpoint is under
60 ps of hold. Global routing left 610 gcell edges over their adjusted capacity, each with free
tracks, mostly at the gaps' mouths. The detailed router ended with no violation.

Worst paths
-----------

Worst setup path of each group at ss and hold path at ff, from ``flow/report_groups.tcl`` on the
routed layout with the hand-off parasitics:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at ss
     - Hold at ff
   * - SRAM read data (worst of eight)
     - +2.665 ns, ``u_dist_odd`` ``dout0[26]``
     - +5.854 ns
   * - SRAM inputs (worst of eight)
     - +3.942 ns, ``u_cal_even`` ``addr0[3]``
     - +0.129 ns, ``u_sig`` ``addr1[1]``
   * - Stripe inputs, credit
     - +1.269 ns, +1.317 ns
     - +0.188 ns, +0.448 ns
   * - Wear ready, data
     - +1.556 ns, +3.639 ns
     - +0.224 ns, +0.150 ns
   * - Ring inputs, outputs
     - +18.385 ns, +17.610 ns
     - +0.080 ns, +0.255 ns
   * - Refiner multipliers, interpolation
     - +1.096 ns, +0.606 ns
     - +0.149 ns, +0.165 ns
   * - Clock gates
     - +7.730 ns
     - +0.629 ns
   * - All registers
     - +0.606 ns, ``u_gn_refiner.u_interp_grad_z``
     - +0.080 ns, ``ring_in_data[5]``

The worst setup path lies inside the refiner's interpolation, as in the base, and no group lost
more than the base's margin to the lower band. The far ports keep over 2.6 ns.

Own checks
----------

Each passed in the same run, with its failing case: the routed check and its fault (five items
fail on a weakened clock branch and renamed cells), the pins against the level's table and
``pins-fault``, the supply join at the new slot (60 of 60 straps joined at each edge) and its case
half a pitch off (120 shorts to the other net), scan shift through all 24 chains and its fault,
the four-state check, equivalence of the routed netlist with the RTL, the floorplan check and its
two failing cases, the spare cells (124 groups, 1.92% of the cell area, and the share check's
failing case), one spare group through the kit's DRC deck (and its fault, npc.2 twice), and the
read-back of the views in both modes at both corners, within 0.3 ps of the sign-off at every port.

.. image:: sylph_rpe_compact-routed.png
   :width: 100%
