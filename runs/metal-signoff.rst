Metal-only change: routing and sign-off
=======================================

The metal revision ``sylph_rpe_100_meco`` is the grade's routed database with 15 spare cells
connected and one input of a logic cell tied off (run record "Metal-only change: patch and spare
budget"). This record gives how only the changed nets were routed, which masks changed, and the
level's sign-off.

Start database
--------------

``make grade-start`` rebuilt the grade from the committed files and compared it with the digests of
release 1.3's grade, which ``make grade-digests`` wrote from that release's build and which are
committed in ``eco/sylph_rpe_100_release13.digests``:

.. code-block:: text

    PASS start database: 60 items equal to eco/sylph_rpe_100_release13.digests

The 60 items are the synthesized and hand-off netlists, the header and the five sections of the
routed DEF, and the GDS layer by layer. ``make grade-start-fault`` shows the comparison failing on a
copy with one cell moved, one poly rectangle added and the hand-off netlist missing.

Routing only the changed nets
-----------------------------

``eco/metal_edit.tcl`` moves the pins on the grade's database and checks that no instance is added,
removed, resized, moved or turned. It takes the wires off the 12 nets that lost a pin (the event
nets, the read values, the tie nets), and the 22 nets that only gained pins keep theirs. The router
cannot run on that database with every other net held, so ``eco/metal_route.tcl`` reads its DEF in
a scratch session and turns each of the 81,650 other nets into special wiring, with its 1,434,010
wire and via shapes, which the router leaves as they are. It routes the 34 changed nets, and
``eco/metal_splice.py`` takes their wires back into the edited DEF, checking that each connects
the edited pins and that the session added no via of its own.

Three settings were tried on the first mapping before the router closed cleanly:

.. list-table::
   :header-rows: 1

   * - Router setting
     - Violations left
     - Wires
   * - met1 to met3, the router's full rip-up passes
     - 66 shorts on met1
     - three nets ran out to the core's east edge at x = 3,237 um and back
   * - met1 to met4, full passes
     - 0
     - clean on the first mapping, but on the second two ID and STATUS decode nets ran to the core
       edge (5.8 and 4.4 ns of transition)
   * - met1 to met3, one pass and the router's local clean-up (kept)
     - 0
     - every net within 200 um of its pins

The later rip-up passes widen their window around each violation, and with every other net held
they found room only along the core's edge. One pass and the local clean-up closed the route on
every mapping tried, with no net outside its own region. The router mended three antenna faults
with jumpers, a change of layer near the gate, and ``check_antennas`` on the final database found
none. No diode was added.

Masks
-----

``make masks`` compares the revision's GDS with the grade's, layer by layer, as the XOR of each
layer's merged, flattened region:

.. code-block:: text

    Changed layers: 8
        67/44 mcon.drawing             3.7621 um2     1224 polygons      0 texts  metal revision layer
        68/20 met1.drawing           455.1932 um2     3965 polygons      0 texts  metal revision layer
        68/44 via.drawing              9.3975 um2      480 polygons      0 texts  metal revision layer
        69/20 met2.drawing           365.4048 um2     1738 polygons      0 texts  metal revision layer
        69/44 via2.drawing             3.2400 um2       81 polygons      0 texts  metal revision layer
        70/20 met3.drawing           384.4957 um2      312 polygons      0 texts  metal revision layer
        70/44 via3.drawing             0.3200 um2        8 polygons      0 texts  metal revision layer
        71/20 met4.drawing            78.2712 um2       14 polygons      0 texts  metal revision layer
    PASS masks: 51 layer and datatype pairs compared, li1 and every layer below mcon, via4 and met5 unchanged

li1 is unchanged in the mask although the database holds new li1 pads inside the pins, as review
finding M3 expected. mcon changes where new connections land on cell pins and where the rerouted
nets' old contacts went. The router put no wire on met4. The met4 and via3 changes are removals:
three nets that the change rerouted (``_030939_``, ``net2972`` and ``net6905``) had 6 met4 segments
and 8 via3 cuts in the grade, and the routed revision has no met4 or via3 on any changed net, while
the frozen check holds every other net's wires on met1 to met5. Two of the three lost a pin, so
their old wires had to go. The third only gained one, but the router rerouted it within met1 to
met3. Keeping those masks exactly would need the old wires trimmed branch by branch instead of
rerouted, which was not tried. ``make masks-fault`` shows the comparison failing on the grade's GDS
with one poly rectangle added, and passing a met3 rectangle as a layer that the revision may change.

Sign-off
--------

``signoff run signoff/sylph_rpe_100_meco.toml`` on the level's layout, views and synthesized
netlist gave:

.. code-block:: text

    PASS  frozen       13 of 13 items passed
            note: logic: frozen.except allows 83 changes
            note: layer/met1: frozen.except allows 34 changes
            note: layer/met2: frozen.except allows 32 changes
            note: layer/met3: frozen.except allows 21 changes
            note: layer/met4: frozen.except allows 3 changes
    PASS  equiv        6 of 6 items passed
    PASS  slack        45 of 45 items passed
    PASS  lvs          10 of 10 items passed

The frozen check's ``listed`` item found no ``except`` name without a change. Its figures are 0 cells
added, removed, resized or moved and 34 nets rerouted. The ``except`` list names more than the
prefix, the tie nets, the event and bit-15 nets, the counters and the three read-data registers: the
nets that now pass through a spare cell on their way to those registers (the ID and STATUS decodes
and the read values of data bits 1 and 4), and the high tie net of ``spare_8_22``, which ties off the
ID term of bit 0. Each of them changes its wires, so each is named exactly.

The project's own checks passed on the level: the routed check in both modes at ss and ff (hold
buffers 0.56% of cell area, port registers within 0.265 ns of the mean arrival at ss, 0 pins over
1.0 ns, 0 endpoints under 60 ps of hold), the pins against the pin table, the abstract against the
grade's (159 signal pins and both supply pins equal), the supply join (79 of 79 straps at each edge),
the scan shift through all 24 chains of the level's netlist, the four-state check, the gate-known
check (50 gates and 8 SRAMs), the register file's testbench and the equivalence proof with the
patched RTL, each with its failing demonstration.

The list of every net and spare cell that the change touched, with transition, setup and hold at ss
and ff before and after, is ``runs/sylph_rpe_100_meco-touched.csv`` (``make metal-touched``). The
worst transition after the change is 0.804 ns, on INCOMPLETE's bit 15, which feeds its gate and the
count-full logic in ``spare_8_22``. The least setup slack on a touched net is +1.135 ns and the least
hold slack at ff +0.319 ns.
