Grade power: first placement with gating
========================================

Release 1.3 gates the 100 MHz grade's SRAM port clocks and the resampler's segment FIFO entries by
hand, lets synthesis gate further banks of 8 bits or more, and adds spare-cell groups (Sylph-RPE
specification, section Power recovery and spare cells in the 100 MHz grade). The gated RTL was
synthesized at 10 ns and placed on release 1.2's floorplan, pin table and grid with
``make LEVEL=sylph_rpe_100 place``, with the spare groups in.

Synthesis
---------

Synthesis gave 65,568 standard cells with 15,279 flip-flops, 3,981 fewer cells than release 1.2's
grade, because the FIFO's 3,232 flip-flops no longer need a hold multiplexer. The netlist holds 88
clock gates, all ``sky130_fd_sc_hd__sdlclkp_4``:

.. list-table::
   :header-rows: 1

   * - Gates
     - Where
     - Enable
   * - 2
     - lanes and refiner, as in release 1.2
     - the stage's run signal
   * - 16
     - one for each SRAM port, in the grade's wrapper
     - the port's select
   * - 32
     - one for each segment FIFO entry
     - a push to the entry
   * - 38
     - inferred by synthesis: the SRAM capture registers (26 gates of 12 or 16 bits) and the lanes'
       sums (12 gates)
     - the register's load condition

Synthesis reported 998 bits of registers with enables as candidates for a gate, gated 600 of them
and kept the multiplexer of 398 for a late or untimed enable. It did not take the register file,
the search's best-offset registers or the wear record's header as candidates. A trial synthesis of
the register file alone, with the same cell and settings, gated 276 of its 343 bits, so the cause
lies in the whole design's timing and was not found. These banks stay ungated. By the breakdown of
release 1.2 their clock pins take about 2.0 mW, which the goal does not need.

The placed netlist is equivalent to the grade's RTL with synthesis's gating hints
(``make LEVEL=sylph_rpe_100 equivalence``: EQUIVALENT, exit 0). The scan swap joined the test
enable of the 38 inferred gates to ``scan_en``. The early sign-off passed (lock, exceptions, sdc,
constrained, placement), and so did the floorplan check, with the 278 spare flip-flops off the
chains.

Groups at 10 ns
---------------

Each figure is the worst setup path of the group at ss_100C_1v60 with the placement's parasitic
estimate and ideal clocks (``make LEVEL=sylph_rpe_100 groups-placed``). Release 1.2's placement was
read with the same script from the release 1.2 build.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2, placed
     - Release 1.3, placed
   * - Refiner interpolation
     - +0.885
     - +0.637
   * - Refiner pose multipliers
     - +0.895
     - +0.905
   * - ``wear_ready`` input
     - +1.230
     - +0.845
   * - ``stripe_*`` inputs
     - +1.067
     - +0.309
   * - ``stripe_credit`` output
     - +0.908
     - +0.632
   * - SRAM read data, eight macros
     - +1.813 to +2.590
     - +1.798 to +3.298
   * - SRAM inputs, eight macros
     -
     - +3.165 to +6.822
   * - Clock gate enables, 88 gates
     - +8.426 (2 gates)
     - +3.696
   * - Every register
     - +0.542
     - +0.259

All figures are in ns. No group fails. The worst gate enable is the FIFO's write pointer into the gate
of entry 31. With ideal clocks it has 3.7 ns, and the gates stand earlier in the tree than their
registers, so the routed figure is the one that counts.

The ``stripe_*`` inputs lost 0.76 ns. In both placements the path is the input buffer, two
inverters and a long wire to ``u_stripe_rx.port_intensity``. Release 1.2's repair sized the input
buffer to ``buf_6``, while this placement keeps ``buf_1`` with a 0.79 ns transition, because the
path already meets timing and repair mends only failing paths. The worst register path moved to the
resampler's length CORDIC (+0.259 ns), from the refiner's solver in release 1.2.

Power estimate
--------------

The sign-off's power check needs routed nets, so the placement was estimated with
``flow/power_placed.tcl`` (``make LEVEL=sylph_rpe_100 power-placed``). It reads the typical corner
and the placement's wire estimate, and applies the toggle rate and duty of each pin from the
workload activity of the first routed sign-off trial of the same netlist, ``so_trial1``
(285,214 pins and ports matched, 16,588 names only in the routed netlist, mostly the clock tree's).
Clocks are ideal, so the clock tree's buffers are missing.

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.2 sign-off, mW
     - Placed estimate, mW
   * - Sequential
     - 47.4
     - 34.9
   * - Combinational
     - 7.5
     - 7.4
   * - Clock tree and gates
     - 24.7
     - 1.0 (no tree)
   * - SRAMs from the Liberty
     - 44.5
     - 8.9
   * - SRAMs as the specification counts them
     - 48.0
     - 48.0
   * - Total
     - 172.2
     - 100.2 without the tree

The SRAM ports' clock-pin power fell from 44.5 to 8.9 mW and the flip-flops' from 47.4 to
34.9 mW. The routed trial of the same netlist, before the spare cells, measured 121.9 mW in the
sign-off's power check (``signoff run ... --only power,slack,clocks,electrical``), with setup
+0.451 ns and hold +0.026 ns, so the tree adds about 20 mW to the placed estimate. Both are under the
146 mW goal.

What was not checked
--------------------

* The placed estimate takes its activity from a routed run of the same netlist, so it is not
  independent of that run. It has no clock tree and no routed wires.
* The SRAM figures rest on the macro's typical-only Liberty.
* The register file, best-offset and header banks were not gated, for a cause that was not found.
