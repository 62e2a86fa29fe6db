Fixed pins
==========

Up to release 1.0 the pin stage ran the pin placer with a side, a layer and a stretch of edge for
each group of ports. Within that stretch the placer ordered the pins by their connections in the
netlist, so each new netlist could move them, and the closure did move them against the frozen
layout. The chip routes to these pins, so they must hold from one release to the next.

The pin stage now draws every signal pin from a table, ``flow/pins.csv``, with one row a port: the
port, its edge, its layer and the centre of the pin along the edge in um. ``scripts/pin_table.py``
wrote the table from the PINS section of the routed base of release 1.0 (commit 94a8538). The
shapes keep the sizes that the pin placer drew, 0.80 x 0.30 um on met3 on the west and east edges
and 0.14 x 0.485 um on met2 on the south edge, and the pins are marked fixed. The shapes are made
directly in the database, because ``place_pin`` rounded the south pins' half length up to the
manufacturing grid and made them 0.49 um long.

The stage stops on a port without a row and on a row without a port. ``make pins-fault`` shows both
on the floorplan of this layout, with ``stripe_valid`` left out of the table and a row for a port
``stripe_enable`` that the netlist does not have::

    Error: 2_pins.tcl, 39 pin table build/flow/pins-fault/missing.csv: ports without a row: 1 (stripe_valid)
    Error: 2_pins.tcl, 42 pin table build/flow/pins-fault/extra.csv: rows without a port: 1 (stripe_enable)

Rebuild of release 1.0's netlist
--------------------------------

The RTL and synthesis are those of release 1.0, so the synthesized netlist is the same. The layout
was rebuilt from the floorplan with the table (commit 7bad4cf) and its DEF compared, section by
section, with the routed base of release 1.0.

.. list-table::
   :header-rows: 1

   * - DEF section
     - Against release 1.0
   * - PINS, 159 signal pins
     - same names, layers, shapes and positions. Each pin is FIXED instead of PLACED.
   * - PINS, VDD and VSS
     - same
   * - COMPONENTS
     - same
   * - NETS
     - same
   * - SPECIALNETS
     - same

So the pins of a layout built from the table are those of release 1.0, and the table changes
nothing else. ``make check-pins`` writes the table again from the routed DEF of each build and
compares it with the committed one, which ``make signoff`` runs. In ``make pins-fault`` the
comparison fails on a copy of the routed DEF with ``wear_valid`` moved by 2.72 um::

    > wear_valid,east,met3,990.420

The supply pins are not in the table, because the power grid stage draws them with the met5 straps.
