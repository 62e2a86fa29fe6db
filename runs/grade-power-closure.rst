Grade power: closure with gating
================================

The gated grade's first placement left every group with margin (run record "Grade power: first
placement with gating"), so it went on to the clock trees and routing with release 1.2's stages and
settings. ``make LEVEL=sylph_rpe_100 route views check-routed groups`` gave the routed layout below.

Hold at the head of a scan chain
--------------------------------

The first routed layout missed one target of its own routed check. In the ``shift`` mode at ff, one
endpoint held by 3 ps less than the 60 ps of uncertainty:

.. code-block:: text

    FIGURE hold_wns_60ps_fast -0.003
    FAIL eco_targets: 0 pins over 1.0 ns and 1 endpoints under 60 ps of hold, none allowed

The path runs from ``scan_in[5]`` through its input buffer straight to the scan input of
``u_sig.p0_rdata[11]``, the first flip-flop of chain 5. The scan inputs are timed from the mean
clock arrival, and that flip-flop stands behind an inferred gate on the capture registers of the
signature memory, whose branch arrives 0.155 ns after the mean at ff. The functional constraints
take the scan inputs out of hold, since they carry only the chain, and the layout constraints put
back only the reset inputs, so repair never saw the path. In release 1.2 every chain started on a
register of the free tree, near the mean.

A first attempt raised repair's hold margin from 20 to 40 ps. It left the path as it was, because
repair did not time it at all, and that run's setup fell from +0.497 to +0.330 ns, so it was taken
back. The fix is a layout
constraint of the grade's own, ``constraints/sylph_rpe_100_flow.sdc``, which lifts the hold exception
on ``scan_in*`` for repair. The base's layout constraints are unchanged.

Routed layout
-------------

Figures of the routed layout with the hand-off parasitics, from ``make LEVEL=sylph_rpe_100 groups``
for the functional mode. The ``shift`` rows come from the same script with the ``shift``
constraints. Release 1.2's figures are from the run record "Speed grade: closure at 10 ns".

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, setup at ss
     - Release 1.3, setup at ss
     - Release 1.2, hold at ff
     - Release 1.3, hold at ff
   * - Refiner interpolation
     - +0.605
     - +0.744
     - +0.152
     - +0.139
   * - Refiner pose multipliers
     - +0.993
     - +0.967
     - +0.174
     - +0.173
   * - ``wear_ready`` input
     - +0.992
     - +1.000
     - +0.182
     - +0.178
   * - ``wear_valid`` and ``wear_data`` outputs
     - +2.161
     - +2.151
     - +0.178
     - +0.242
   * - ``stripe_*`` inputs
     - +0.639
     - +0.382
     - +0.083
     - +0.085
   * - ``stripe_credit`` output
     - +0.794
     - +0.667
     - +0.371
     - +0.337
   * - SRAM read data, eight macros (estimates)
     - +1.997 to +2.525
     - +2.145 to +3.241
     - +5.443 to +5.557
     - +5.230 to +5.532
   * - SRAM inputs, eight macros (estimates)
     - +3.208 to +6.068
     - +2.759 to +6.314
     - +0.285 to +0.592
     - +0.120 to +0.420
   * - Ring inputs and outputs
     - +18.376, +17.114
     - +17.616, +17.204
     - +0.051, +0.464
     - +0.036, +0.441
   * - Clock gate enables, ``func``
     -
     - +1.839
     -
     - +0.318
   * - Clock gate enables, ``shift``
     -
     - +31.839
     -
     - +0.318
   * - Every register
     - +0.605
     - +0.382
     - +0.051
     - +0.036

All figures are in ns, and hold counts 60 ps of uncertainty. The worst enable at ss is the FIFO's
write pointer into the gate of entry 22, which keeps 1.84 ns after the gate's earlier clock. The SRAM
inputs lost about 0.17 ns of hold margin, because their clock pins now stand behind the port gates,
but keep +0.120 ns at ff. The ``stripe_*`` inputs keep +0.382 ns, 0.26 ns less than in release 1.2,
with the smaller input buffer that the first placement left (run record "Grade power: first
placement with gating").

The routed check holds the grade to the qualification's targets:

.. code-block:: text

    PASS hold_share: 1286 cells, 4899.7 of 870411 um2 (0.56%), under 8%
    PASS clock/core_clk/slow/registers: 0.263 ns from the mean at most, window 0.300 ns
    PASS clock/core_clk/slow/macros: 16 SRAM clock pins, 0.179 ns from the registers' mean at most, window 0.500 ns
    PASS clock_tree_slew: 18808 pins, worst 0.386 ns at clkbuf_6_7_0_core_clk/A, limit 1.0 ns
    FIGURE setup_wns_slow 0.382
    FIGURE hold_wns_60ps_fast 0.040
    PASS eco_targets: 0 pins over 1.0 ns and 0 endpoints under 60 ps of hold, none allowed

The gated branches spread the arrivals at the registers: the farthest register is 0.263 ns from the
mean at ss, against 0.086 ns in release 1.2, inside the check's 0.300 ns window, which it applies to
every register and not only to those at the ports. The hold buffers grew from 48 to 1,286 cells,
0.56% of the cell area. Where they stand was not analysed.

Sign-off
--------

Before the release, the sign-off was run on this layout in two parts: every check but the
testbench's, DRC and LVS (``signoff run signoff/sylph_rpe_100.toml --only ... --out
build/sylph_rpe_100/so_trial2``), which passed all but the goals, whose bench figures that run did
not measure, and LVS and DRC (``so_trial3``), which passed. The figures of the first part:

.. code-block:: text

    figures: synth_cells=65560 ... power_mw=122.74 period_ns=10 setup_slack_ns=0.39265 hold_slack_ns=0.040578 ...
    goals | power_mw | 122.74 (at most 146)

The release run rebuilt the same layout, byte for byte, and its whole sign-off of the grade passed
(run record "Release 1.3").
