Closure of the layout review
============================

A review of the signed-off base and ECO found six faults in what had landed. This record covers the
changes that answer them and the new layout and sign-offs that followed. Each finding has a row in
the design review table (S5, S6, L1 to L4).

Changes
-------

* The resampler counts the targets before each point at one point a cycle and queues only the
  segments that hold a target, 32 of them (S5). The specification now states the steepest profile
  that is never flagged overrun and the SPACING range of 25 to 64.
* The dead bits of the angle CORDIC are gone, and with them the register-check exception on the
  whole resampler (L1).
* The ``shift`` mode times ``scan_en`` as a tester input on both clocks (L2).
* A second distance table puts targets past the grid's low edges, which catches mutant 1 (L3).
* The refiner is placed in a region between the distance banks (L4, run record "Refiner between
  the distance banks").
* A core reset that meets an accepted ring request needed no change (S6). The new bench test
  ``reset_request`` passes, and the interface document states the outcome.

Cells after synthesis, counted by ``make unit-cells``:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Standard cells
     - Flip-flops
     - Resampler
     - Refiner
   * - frozen RTL 3a45552
     - 67,035
     - 14,587
     - 23,760
     - 24,356
   * - 4ebc41f, this closure
     - 68,589
     - 15,279
     - 25,395
     - 24,246

Found on the way
----------------

Four faults showed up only on the new layout or its first whole sign-off, and each was fixed at its
cause before the sign-off that is recorded.

The first whole sign-off failed the register check on 1,107 resampler registers, although the
dead angle bits were gone:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 782 s
            fail registers: 1107 of 15274 registers' next states differ from the RTL: u_resampler.gain_valid, ...

The failing registers were the arrays of the length CORDIC, the divider and the angle CORDIC, which
were declared with C-style ranges (``logic valid [ITERATIONS+1]``), and the registers that read
them. The check's reader of the RTL puts element 0 of such an array at the top bit, so it paired the
netlist's ``valid[8]`` with the RTL's ``valid[0]``. The netlist's next-state gates of the registers
that were read by hand (``u_length_cordic.valid``, ``gain_valid``, ``u_divider.arrived``) were the
RTL's. With the ranges written ``[N-1:0]`` both agree. The synthesized netlist is byte-identical, so
the layout did not change. The old exception on the whole resampler had been hiding this, and its
reason, the dead angle bit, was not the cause.

The routed check read -0.38 ns of removal slack at ss in the ``shift`` mode, from ``core_rst_n`` to
``u_port_reset_sync.stage[0]``. The functional constraints take the reset inputs out of hold, so
repair had never padded that path, and the old layout passed by the length of its reset tree. The
layout constraints now lift that exception, and the same check reads +0.289 ns with 60 ps of
uncertainty.

.. code-block:: text

    u_port_reset_sync.stage[0]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    3.97    3.59   -0.38 (VIOLATED)
    u_port_reset_sync.stage[1]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)    4.04    3.87   -0.17 (VIOLATED)

With ``scan_en`` no longer held at 1, the reset inputs reach the D input of the other domain's
synchronizer through the reset bypass in the ``shift`` mode, and the crossing check found them
unlisted. Listing them with the reset scheme made each of them asynchronous and turned 820 paths
into crossings, so the shift mode now takes both reset inputs on a written reason (scheme other).
That entry is not verified by the check.

The ECO's routed check passed with one SRAM address pin at 1.10 ns, because it judged the ECO by the
base's criterion, at most 1,500 cells to mend. The ECO had put a ``buf_1`` in front of
``u_dist_odd.u_macro/addr0[8]`` and its eight antenna diodes, chosen on estimated wires. The routed
check now holds the ECO layout to no pin over 1.0 ns and no endpoint under 60 ps of hold, and failed
on that layout. The ECO bars drive-1 buffers from its transition repair, and the check passes.

Layout
------

Both layouts use the frozen outline. The figures come from the router's own extraction at the
finish stage, setup at ss_100C_1v60 with max RC and hold at ff_n40C_1v95 with min RC.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen layout (8f7d73c)
     - This layout
   * - Setup WNS
     - +0.752 ns
     - +0.600 ns
   * - Hold WNS at ff
     - +0.041 ns
     - +0.051 ns
   * - Pins over 1.0 ns at ss
     - 79
     - 38
   * - Global-route overflow
     - 1,734 tracks on 1,129 edges
     - 195 tracks on 193 edges
   * - Detailed-route violations
     - 0
     - 0
   * - Design area
     - 3.152 mm2 (45.5%)
     - 3.172 mm2 (45.8%)

Worst path of each group
------------------------

``make groups`` reports the worst setup path at ss_100C_1v60 and the worst hold path at
ff_n40C_1v95 of each group, in the functional mode, with the parasitics that the flow writes with
its views. The frozen layout's figures come from the same script on that layout.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, frozen
     - Setup, this layout
     - Hold, frozen
     - Hold, this layout
   * - ``u_cal_even`` read data
     - +2.616
     - +2.629
     - +6.055
     - +6.125
   * - ``u_cal_odd`` read data
     - +2.801
     - +2.783
     - +5.910
     - +6.130
   * - ``u_dist_even`` read data
     - +2.801
     - +2.670
     - +5.957
     - +6.053
   * - ``u_dist_odd`` read data
     - +2.577
     - +2.604
     - +5.873
     - +6.068
   * - ``u_prof0`` read data
     - +2.994
     - +2.779
     - +6.091
     - +6.136
   * - ``u_prof1`` read data
     - +3.061
     - +3.153
     - +5.929
     - +6.034
   * - ``u_prof2`` read data
     - +2.722
     - +2.614
     - +6.127
     - +6.146
   * - ``u_sig`` read data
     - +2.406
     - +2.584
     - +6.050
     - +6.103
   * - ``u_cal_even`` inputs
     - +4.287
     - +4.344
     - +0.439
     - +0.416
   * - ``u_cal_odd`` inputs
     - +4.596
     - +4.873
     - +0.251
     - +0.271
   * - ``u_dist_even`` inputs
     - +5.734
     - +5.813
     - +0.511
     - +0.489
   * - ``u_dist_odd`` inputs
     - +6.117
     - +7.202
     - +0.359
     - +0.343
   * - ``u_prof0`` inputs
     - +5.244
     - +5.310
     - +0.417
     - +0.450
   * - ``u_prof1`` inputs
     - +4.418
     - +5.094
     - +0.316
     - +0.433
   * - ``u_prof2`` inputs
     - +5.336
     - +4.407
     - +0.405
     - +0.589
   * - ``u_sig`` inputs
     - +6.274
     - +5.532
     - +0.442
     - +0.373
   * - stripe inputs
     - +1.155
     - +1.367
     - +0.118
     - +0.101
   * - stripe credit
     - +1.377
     - +1.459
     - +0.406
     - +0.454
   * - wear input
     - +1.452
     - +1.064
     - +0.306
     - +0.333
   * - wear outputs
     - +2.796
     - +4.072
     - +0.437
     - +0.166
   * - ring inputs
     - +18.242
     - +18.061
     - +0.040
     - +0.054
   * - ring outputs
     - +17.344
     - +17.019
     - +0.258
     - +0.479
   * - refiner pose multipliers
     - +1.075
     - +0.958
     - +0.192
     - +0.187

Slacks are in ns. The SRAM inputs are the address, data, mask and enable pins. The paths that
touch an SRAM rest on its typical-only timing view with twice the derate, so they are estimates.
The block's worst setup path lies elsewhere, in the refiner's distance interpolation. The pose
multipliers lost 117 ps to the region, as the refiner-placement trials predicted, and keep almost
a nanosecond.
