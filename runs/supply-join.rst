Supply join at the die edge
===========================

The block's only supply pins are its horizontal met5 straps, 39 of VDD and 40 of VSS, 3.2 um wide
at the chip grid's 54.4 um pitch. Up to release 1.0 they stopped at the core edge, 10.12 um inside
the west die edge and 10.44 um inside the east one, and the abstract obstructed met5 over the whole
outline. A chip strap carried to the block's edge therefore met the obstruction and never reached a
pin, and the join that the integration notes ask for (section Supply) had not been tried.

Changes
-------

The met5 straps of the grid now run to the die boundary (``-extend_to_boundary``). Their positions
and width, the met4 straps and the vias are as before. Each pin now spans the die (x from 0 to
3,247 um), and the grid adds a 1.6 um box at each end of it, so VDD has 117 pin shapes and VSS 120.

The abstract writer closes every layer in use over the whole outline, and has no way to leave the
pins free. The final stage and the ECO therefore write ``NAME_bloated.lef``, and
``flow/abstract_met5.tcl`` writes the hand-off abstract from it. It reads the met5 spacing from the
technology LEF (1.6 um, from its spacing table) and cuts the met5 obstruction back by that spacing
from every pin shape. What is left is 80 bands between the straps, across the whole width:

.. code-block:: text

    LAYER met5 ;
     RECT  0 0 3247 34.88 ;
     RECT  0 41.28 3247 62.08 ;
     ...
     RECT  0 2135.68 3247 2156.48 ;
     RECT  0 2162.88 3247 2172 ;

Chip-level trial
----------------

``make supply-join`` runs ``flow/supply_join.tcl`` in OpenROAD on the abstract of each revision. It
reads the placement rule, the spacing of VDD and VSS and the strap width from the integration notes
(section Supply), and fails when it cannot. It makes a chip die of 4,447 x 3,217.92 um, whose VSS
straps lie 40 um above its origin modulo 54.4 um, and places the block at (600, 545.92) um, so
that a chip VSS strap lies 38.08 um above the block's origin. The chip's straps run from the die
edges to the block. A strap that lies on a block strap at an edge ends on that edge, and any other
strap in the block's height stops 1.6 um short of it. The trial then checks each block strap at
either edge for a chip strap of its net that covers its full width, and every chip strap against
the block's met5 pins of the other net and its obstruction for shorts and for gaps under the
technology LEF's spacing. On commit 72dc5f6, base and ECO gave the same lines:

.. code-block:: text

    Chip die 4447.000 x 3217.920 um, block at (600.000, 545.920) um
    Block: 79 met5 pin straps, 80 met5 obstruction shapes
    Chip: 198 met5 strap pieces of VDD and VSS
    PASS straps: 198 chip strap pieces, 79 block pin straps
    PASS join/west: 79 of 79 block straps joined (39 VDD, 40 VSS)
    PASS join/east: 79 of 79 block straps joined (39 VDD, 40 VSS)
    PASS short: 0 contacts of chip straps with foreign block metal, 0 of them with a pin of the other net
    PASS spacing: 0 gaps under the met5 spacing (1.600 um) between chip straps and foreign block metal
    PASS supply join

The trial's floorplans are written to ``build/supply-join-sylph_rpe.def`` and
``build/supply-join-sylph_rpe_eco.def``. ``make supply-join-fault`` places the base 27.2 um higher,
half a pitch off, and expects the failure:

.. code-block:: text

    FAIL join/west: 0 of 79 block straps joined (39 VDD, 40 VSS), not joined: VDD at y 2704.000 to 2707.200; ...
    FAIL join/east: 0 of 79 block straps joined (39 VDD, 40 VSS), not joined: VDD at y 2704.000 to 2707.200; ...
    FAIL short: 158 contacts of chip straps with foreign block metal, 158 of them with a pin of the other net (...)

The same trial on the release 1.0 abstract found no block strap at either edge (``FAIL join/west: 0
of 0``). On the new pins with the writer's own abstract, every strap was joined, but each of the 158
chip strap ends touched the obstruction (``FAIL short: 158 contacts ..., 0 of them with a pin of the
other net``).

Layout unchanged
----------------

``make route views eco`` on commit 10e810b rebuilt the layout from the grid stage on. The COMPONENTS and NETS
sections of ``build/flow/15_finish.def`` are byte-identical to those of release 1.0, and so are
those of the ECO's DEF. Only the 79 met5 stripes in SPECIALNETS and the VDD and VSS ports in PINS
differ. The router's extraction gives the same setup slack at ss_100C_1v60 (+0.600 ns) and hold
slack at ff_n40C_1v95 (+0.051 ns), and the ECO added the same 83 cells with the same figures. The
straps now pass over the met3 pin wires at the west and east edges, which gave 57 port nets up to
0.08 fF more (``stripe_intensity[4]``, 1.625 to 1.704 fF at ss_100C_1v60), so the parasitics and
Liberty views of both revisions differ from release 1.0 in those nets. The grid stage's
``check_power_grid`` found all shapes of VDD and VSS connected.

``signoff run signoff/sylph_rpe.toml --only grid,ir --out build/so_ir`` on the new base layout
(DEF sha256 baabbf9a6d152d40) passed the grid check with 7 of 7 items and gave these drops:

.. code-block:: text

    drop/VDD: 0.064111 % (at most 3), 1.15 mV at u_cal_odd.u_macro (407.33, 323.83)
    drop/VSS: 0.067667 % (at most 3), 1.22 mV at u_cal_even.u_macro (407.33, 1848.73)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - Met5 strap ends, x
     - 10.12 and 3,236.56 um
     - 0 and 3,247 um (die edges)
   * - Abstract's met5 obstruction
     - whole outline, 0 0 3247 2172
     - 80 bands between the straps, 1.6 um clear of each pin
   * - Static IR drop, VDD / VSS
     - 0.064% / 0.068% (whole sign-off)
     - 0.064% / 0.068% (``build/so_ir``)
   * - Block straps joined by the trial, west / east
     - 0 / 0 of 0 reaching an edge
     - 79 / 79 of 79, no short or spacing fault
   * - COMPONENTS / NETS of ``15_finish.def``, sha256 of each section
     - 8b682ad54fd9d4f2 / d10304579db17404
     - 8b682ad54fd9d4f2 / d10304579db17404

What was not run
----------------

No whole sign-off has run on the new layout of either revision, so the routing, antenna, DRC and
LVS checks of the extended straps and the timing with the new parasitics are still open, as is the
IR drop of the ECO revision, which shares the base's grid. The read-back of the views was not run
again. The integration notes (section Supply) and the README still give the old strap ends and say
that the abstract obstructs met5 at the joins. The trial stands in for a chip team's grid and does
not route the chip's own grid beyond the straps.
