Stripe receiver
===============

The stripe receiver takes the stripe points from the west pins, returns their credits, checks
their column order and marks where each profile opens and closes. Its accepted points and markers
go to the calibration mapper. The module is ``rpe_stripe_rx``.

Every ``stripe_*`` input is captured by a port register at its pin, with no logic in front of it,
and ``stripe_credit`` is driven straight from a register. The decision on a point is made in the
cycle after its capture and registered, so the outputs follow the capture by two edges.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted low, asserts and releases on a clock edge
   * - ``rst_port_n``
     - in
     - 1
     - port reset, asserts with the pin reset and releases on a clock edge, clears only the
       ``stripe_credit`` register
   * - ``run``
     - in
     - 1
     - CONTROL.run
   * - ``stripe_valid``, ``stripe_column``, ``stripe_row``, ``stripe_intensity``
     - in
     - 1, 11, 16, 8
     - stripe link pins
   * - ``stripe_credit``
     - out
     - 1
     - stripe link credit pin
   * - ``pt_valid``
     - out
     - 1
     - an accepted point is on ``pt_column``, ``pt_row`` and ``pt_intensity``
   * - ``pt_column``, ``pt_row``, ``pt_intensity``
     - out
     - 11, 16, 8
     - the point, valid only with ``pt_valid``
   * - ``pt_open``
     - out
     - 1
     - with the first point (column 0) of a new profile
   * - ``pt_close``
     - out
     - 1
     - the open profile closes in this cycle
   * - ``pt_incomplete``
     - out
     - 1
     - with ``pt_close``: the closed profile has no column 2047
   * - ``pt_order_err``
     - out
     - 1
     - with ``pt_close``: points were dropped while the closed profile was open
   * - ``order_drop``
     - out
     - 1
     - one cycle for each dropped point, for the ORDER_ERR counter

``pt_incomplete`` and ``pt_order_err`` are low in every cycle without ``pt_close``.

Cycle numbering
---------------

A point is captured at edge c when ``stripe_valid`` is high at that rising edge of ``clk``. Its
decision is registered at edge c + 1, and the mapper sees ``pt_valid`` and the markers at edge
c + 2. In this section an output is said to be at edge e when it is sampled high at edge e.

Credits
-------

Every captured point returns one credit, accepted, dropped or ignored. ``stripe_credit`` is high
at edge c + 2 for a point captured at edge c. The front end sees the credit two cycles after it
sent the point, inside its limit of three.

After a core reset, the receiver returns eight initial credits, one per cycle, in cycles that no
point credit uses. Let edge 0 be the first edge at which ``rst_n`` is high, which is the first edge
at which a point can be captured. With no points, the initial credits are high at edges 2 to 9. A
point credit always takes its own cycle, and the initial credits move to the next free ones, so a
front end that starts sending at once never waits for a credit.

During a core reset ``stripe_credit`` is low, and points offered at the pins are not captured and
get no credit. ``rst_port_n`` clears the credit register as soon as the pin reset asserts, two
edges before ``rst_n`` reaches the rest of the receiver, so a point captured in that interval loses
its credit. Its release must come on the same edge as that of ``rst_n``, or one edge later at
most. The initial credits start late enough for that.

Profiles
--------

With ``run`` high, a captured point is handled as follows:

* A point with column 0 is accepted. It closes the open profile, if there is one, and opens a new
  one. ``pt_close`` and ``pt_open`` are then high in the same cycle, and the close belongs to the
  old profile.
* A point whose column is greater than the last accepted column of the open profile is accepted.
  Gaps between columns are allowed.
* Every other point is dropped: a point with no profile open, and a repeated or decreasing
  column. A drop raises ``order_drop``, and it sets the order flag of the open profile, if any.

The last accepted column is 0 after a column 0. A profile closes when 176 cycles (``CLOSE_TIMEOUT``)
pass without an accepted point, so ``pt_close`` is high 176 cycles after the ``pt_valid`` of the
profile's last point. The 176 cycles are the 190 of the fill close less the 14 cycles that the
receiver, the mapper, the resampler's input register and buffer control add before the search
starts. The search of a continuously streamed profile therefore starts exactly 190 cycles after its
last point reached the pins, 13 cycles before the next column 0. A point captured up to 176 cycles
after the last accepted one is still decided while the profile is open. A column 0 closes the profile at once. At the close, ``pt_incomplete`` is high
when the last accepted column is not 2047, and ``pt_order_err`` is high when a point was dropped
while the profile was open, including a point dropped in the closing cycle itself.

The ``run`` input is sampled in the decision cycle, one edge after the capture. A point decided
while ``run`` is low is credited and ignored. It is neither accepted nor counted, and a column 0
opens and closes nothing. An open profile then closes by the 176-cycle rule.

.. list-table:: Example, points captured at edges 0 to 2,047 with columns 0 to 2,047
   :header-rows: 1

   * - Output
     - Edge
   * - ``pt_open`` and first ``pt_valid``
     - 2
   * - last ``pt_valid``
     - 2,049
   * - ``pt_close``, with ``pt_incomplete`` low
     - 2,239

Registers
---------

.. list-table::
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Contents
   * - ``port_valid``
     - 1
     - ``rst_n``
     - ``stripe_valid`` at the last edge
   * - ``port_column``, ``port_row``, ``port_intensity``
     - 11, 16, 8
     - none
     - the pins at the last edge
   * - ``stripe_credit``
     - 1
     - ``rst_port_n``
     - credit pin
   * - ``initial_ready``, ``initial_left``
     - 1, 4
     - ``rst_n`` (0, 8)
     - initial credit state
   * - ``profile_open``, ``order_flag``
     - 1, 1
     - ``rst_n``
     - open profile and its order flag
   * - ``last_column``, ``idle_cycles``
     - 11, 8
     - none
     - last accepted column and cycles since it, loaded when a profile opens

Resets
------

A core reset ends the open profile without a close marker, and the downstream units are reset at
the same time. A point captured at the first edge after the reset is handled normally and opens a
profile if its column is 0.

Reference model
---------------

The function ``receive`` in the model's ``stripe_rx`` module takes the captured points with their
edges, ``run`` and the reset intervals. It returns each profile's accepted points, its open and
close edges and flags, and the edges of every credit and drop. The function ``simulate`` gives
every output at every edge, and the RTL matches it cycle for cycle.
