SRAM inputs routed round their macro
====================================

The layout of RTL commit 3a45552 (LANES=4, 67,043 cells after synthesis) went through the same
stages as the first routed layouts. Slack, clocks, routing and antennas passed sign-off, but two
address pins of the signature table did not:

.. code-block:: text

    fail slew/func/ss_100C_1v60: 2 pins over; worst u_sig.u_macro/addr0[0] 1.871 ns (at most 1.5), u_sig.u_macro/addr0[1] 1.785 ns (at most 1.5)

``u_sig`` stands in the south row with its port 1 towards the band, so the table load reaches its
port 0 on the south face. The address gate (``and2_4``) is placed in the band just above the macro.
The channel between ``u_prof2`` and ``u_sig`` is full, so the global route runs east round the
macro and back along the south channel, about 1.7 mm, and the net carries 0.27 pF. Repair plans its
repeaters along a straight line through the macro, finds no legal place for them, and reports the
two drivers as still over its aim.

After the last repair on the global routes, every net into an SRAM input whose slew is still above
the repair's aim (0.99 ns) now gets a ``buf_16`` right behind its driver. Six nets of ``u_sig``'s
port 0 qualified (two address and four data bits).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Worst SRAM input slew at ss_100C_1v60 (router's extraction)
     - 1.845 ns (``u_sig`` addr0[0])
     - 1.079 ns (``u_sig`` din0[1])
   * - Pins over 1.5 ns / over 1.0 ns at ss_100C_1v60
     - 1 / 89
     - 0 / 100
   * - Setup WNS at ss_100C_1v60 / hold WNS at ff_n40C_1v95 (router's extraction)
     - +0.813 / +0.062 ns
     - +0.792 / +0.062 ns

The worst remaining pin is a repair input at 1.43 ns (``remap7260/B2``), inside the 1.5 ns limit but
over the ECO's 1.0 ns. The lasting fix is to place the gating of ``u_sig``'s table-load port in the
south channel beside the port, as the plan places every far port's registers. That is a placement
change and has not been tried.
