Flow checks on bad inputs
=========================

The flow and the floorplan check stop on four kinds of fault. Each was seen to fail once on a
deliberately broken input, made outside the build from the placed design of commit 3a45552.

A constraint that matches nothing. An extra constraint file that names ``stripe_colunm*`` was read
with the functional constraints. The first stage that loads them stopped with "constraints that
match nothing" and the port pattern that was not found.

An unconstrained endpoint. The output delay of the ring chains' scan outputs was left out of the
layout additions. The timing-driven placement stopped before it started, with "constraints leave
gaps", and its report named the two ports:

.. code-block:: text

    Warning: There are 2 output ports missing set_output_delay.
      scan_out[22]
      scan_out[23]

A supply pin on the wrong net. The VPWR pin of one cell was moved to VSS in a copy of the repaired
database. Detailed placement stopped after connecting the supplies, with "1 supply pins are not
connected to a net of their kind".

A macro turned the wrong way. ``make check-floorplan-fault`` turns ``u_prof0`` from MX to R0 in a copy
of the placed DEF, so that the data pins of its port 1 face the north edge. CI runs this target, which
passes only when the check fails on that item:

.. code-block:: text

    FAIL orientation/u_prof0: R0, dout1 pins on the edge that faces the band
    FAIL floorplan check: 1 items

The same checks pass on the unchanged inputs.
