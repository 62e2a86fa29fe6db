Antenna repair with diodes alone
================================

The first routed layouts passed the antenna check, but much of the protection was not diodes.
After global routing the repair put 94 repeaters and 26 gates on the long nets, and the router's
own cure then added 132 more gates. Each such gate has its input on the protected net and its
output left open, so it only adds gate area to the net. These cells serve no function, and a
reader of the netlist cannot tell them from logic.

The repair after global routing now uses diodes alone (``-diode_only``, with the 30% ratio margin
kept). The router runs its first pass without its own cure, diodes are added on the wires as
routed, and a second pass joins them. The first pass left 634 nets over the antenna ratio, which
took 2,529 diodes. The nets that end on an SRAM pin have no row near the pin for a diode, so the
second pass mended those 71 nets with jumpers to a higher layer, and the check found nothing left.

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's cure
     - Diodes alone
   * - Antenna diodes
     - 148
     - 3,557 (8,900 um2)
   * - Repeaters and open-output gates for antennas
     - 103 and 158
     - none
   * - Router violations
     - 0
     - 0
   * - Setup WNS at ss_100C_1v60, extracted by the router
     - +0.441 ns
     - +0.440 ns
   * - Setup / hold slack (sign-off)
     - +0.532 / +0.038 ns
     - +0.525 / +0.039 ns
   * - Pins over 1.0 ns at ss_100C_1v60
     - 116
     - 133
   * - Sign-off slack, electrical, clocks, routing, antenna, structure
     - pass
     - pass

The diodes cost about 1% of the cell area and 17 more pins over 1.0 ns, and leave the slack as it
was. The global route's layer adjustments and the ratio margin were left as they were. DRC and LVS
have not been run on either layout.
