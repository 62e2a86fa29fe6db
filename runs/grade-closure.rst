Speed grade: closure at 10 ns
=============================

The grade's first placement at 10 ns left every group with margin (run record "Speed grade: first
placement at 10 ns"), so it went on to the clock trees and routing with no fix of placement, sizing
or RTL. ``make LEVEL=sylph_rpe_100 route views check-routed groups`` (commit 242349c) took the same
layout stages as the base, with the grade's constraints: 60 ps of hold uncertainty, a 1.0 ns
transition limit and repair aiming 20% below it.

The plan's fixes were not needed. The stripe registers already stand at the west pins: their worst
input path keeps +0.639 ns and the port registers lie within 0.086 ns of the mean clock arrival at
ss. The refiner keeps its region between the distance banks, and ``wear_ready`` still drives the
output register's load enable directly. The RTL is release 1.1's, so the refiner has no added stage
and the bench measures the base's latency.

Routed layout
-------------

The global route left 58 edges one or two tracks over capacity (the base: 177), and the detailed
route finished with no violation and no antenna fault. Figures of the routed layout with the
hand-off parasitics, which are extracted as the sign-off extracts them:

.. list-table::
   :header-rows: 1

   * - Group
     - Setup at ss, 10 ns
     - Hold at ff, 60 ps
   * - Refiner interpolation
     - +0.605
     - +0.152
   * - Refiner pose multipliers
     - +0.993
     - +0.174
   * - ``wear_ready`` input
     - +0.992
     - +0.182
   * - ``wear_valid`` and ``wear_data`` outputs
     - +2.161
     - +0.178
   * - ``stripe_*`` inputs
     - +0.639
     - +0.083
   * - ``stripe_credit`` output
     - +0.794
     - +0.371
   * - SRAM read data, eight macros (estimates)
     - +1.997 to +2.525
     - +5.443 to +5.557
   * - SRAM inputs, eight macros (estimates)
     - +3.208 to +6.068
     - +0.285 to +0.592
   * - Ring inputs and outputs
     - +18.376, +17.114
     - +0.051, +0.464
   * - Every register
     - +0.605
     - +0.051

All figures are in ns, from ``make LEVEL=sylph_rpe_100 groups``. The SRAM rows rest on the macro's
typical view and are estimates.

The routed check (``make LEVEL=sylph_rpe_100 check-routed``) holds the grade to the qualification's
targets, as it holds the ECO revision:

.. code-block:: text

    PASS hold_share: 48 cells, 187.7 of 882465 um2 (0.02%), under 8%
    PASS clock/core_clk/slow/registers: 0.086 ns from the mean at most, window 0.300 ns
    PASS clock/core_clk/slow/macros: 16 SRAM clock pins, 0.079 ns from the registers' mean at most, window 0.500 ns
    PASS clock_tree_slew: 16792 pins, worst 0.473 ns at clkbuf_1_0_0_ring_clk/A, limit 1.0 ns
    FIGURE setup_wns_slow 0.605
    FIGURE hold_wns_60ps_fast 0.049
    PASS eco_targets: 0 pins over 1.0 ns and 0 endpoints under 60 ps of hold, none allowed

The clock-tree slew is read at every pin of both trees, at ss and ff in both modes. Its worst pin is
the input of the first ``ring_clk`` buffer, which the port's driver reaches over the route from the
south pin.

Against the base
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, 11.111 ns (release 1.1)
     - Grade, 10 ns
   * - Standard cells after synthesis
     - 68,589
     - 69,541
   * - Buffers after synthesis
     - 490
     - 626
   * - Setup at ss, worst path
     - +0.683 ns
     - +0.605 ns
   * - Hold at ff, worst path, with 40 / 60 ps
     - +0.046 / +0.026 ns
     - +0.049 ns with 60 ps
   * - Pins over 1.0 ns
     - 39
     - 0
   * - Hold buffers
     - 5 cells
     - 48 cells
   * - Global-route edges over capacity
     - 177
     - 58

Whole sign-off
--------------

``make LEVEL=sylph_rpe_100 signoff-grade SIGNOFF_FLAGS=--record`` on the same layout (commit 242349c)
ran the grade's own checks, its whole sign-off and the read-back of its views. Every own check
passed: equivalence, the routed check, the pins against the table, the supply join of its abstract,
the comparison of its abstract with the base's and its failing demonstration, the scan shift through
all 24 chains, the twelve bench runs, the four-state check and the clock-gate check at 10 ns.

.. code-block:: text

    PASS  bench        16 of 16 items passed, 50 s
    PASS  gatesim      24 of 24 items passed, 371 s
    PASS  mutants      2 of 2 items passed, 450 s
    PASS  electrical   19 of 19 items passed, 494 s
    PASS  slack        48 of 48 items passed, 515 s
    PASS  power        4 of 4 items passed, 527 s
    PASS  ir           2 of 2 items passed, 801 s
    PASS  drc          3 of 3 items passed, 2129 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: bench_profile_cycles=2250 bench_latency_cycles=4439 synth_cells=69541 ... power_mw=172.16
    period_ns=10 setup_slack_ns=0.60546 hold_slack_ns=0.049222 ... profile_rate_hz=44444
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst transition is 0.693 ns at ss (an SRAM address pin), the port registers lie within 0.050 ns
of the mean ``core_clk`` arrival, the clock-pin slew is 128.1 ps at tt, and the static IR drop is
0.071% on VSS and 0.067% on VDD. The power on the workload at 100 MHz is 172.2 mW, of it 92.5 mW in
the SRAMs and 24.7 mW in the clock tree, against 159.3 mW at 90 MHz. The bench measures 2,250
cycles a profile and 4,439 cycles of latency, as at 90 MHz, so the grade takes 44,444 profiles a
second. The testbench catches 30 of 30 mutants and 18 of 20 in the control logic, with the base's
survivors 90 and 98. The read-back of the views agreed with the sign-off within 0.3 ps on every port
in both modes at ss and ff.

The bench applies its core reset as 16 periods, 160 ns at 10 ns, which is shorter than the 178 ns
minimum of the grade's specification. Its reset and crossing runs pass at that length, and the gap
stands in the sign-off's pending list.
