Sylph-RPE results
=================

Sylph-RPE is signed off at five levels: the base ``sylph_rpe`` at 90 MHz, its timing ECO
``sylph_rpe_eco``, the 100 MHz grade ``sylph_rpe_100``, the grade's metal revision
``sylph_rpe_100_meco`` and the compact derivative ``sylph_rpe_compact``. Each table below sets a
level's targets against its measured figures, and its last column names the run that made each
figure.

Commit 0f7a941 ends the refine stage when the record's last word is taken at the wear port. This
changed the netlist of every level, so every level was laid out again from synthesis: the timing
ECO ran again on the new base, and the metal revision was laid out anew from its own RTL (run
record "Refine end at the port: new layouts of every level"). Every level was then signed off in
the project's build by its whole sign-off target with ``SIGNOFF_FLAGS=--record``, one after another,
the first four on commit 1a29340 and the metal revision on commit 6902950, whose only change to the
build since 1a29340 is the routed check's failing case:

.. code-block:: text

    make signoff-base SIGNOFF_FLAGS=--record
    make LEVEL=sylph_rpe_100 signoff-grade SIGNOFF_FLAGS=--record
    make LEVEL=sylph_rpe_compact signoff-compact SIGNOFF_FLAGS=--record
    make LEVEL=sylph_rpe_100_meco signoff-meco SIGNOFF_FLAGS=--record

``make signoff-base`` signs off the base and then the ECO, and every target runs the level's own
checks ahead of the sign-off and the read-back of its hand-off views after it. ``--record`` wrote
each level's figures into ``runs/signoff.csv`` as its sign-off ended. Every level gave ``SIGNOFF
PASS``. The read-back of the grade's views failed one item of its reference comparison on
1a29340, and commit 0701445 mended the comparison; the read-back of every level then passed on the
same sign-off folders (run record "Metal revision's sign-off after the refine-end mend"). The
tables call these runs "whole sign-off (1a29340)" and "whole sign-off (6902950)" and name an own
check by its make target. The release run of commit 5f56fa4, ``make signoff SIGNOFF_FLAGS=--record`` in
a fresh clone, then rebuilt every level's layout and views byte for byte and gave ``SIGNOFF PASS``
at all five levels (run record "Release 1.6"). The figures of the earlier releases are in their run records ("Release
1.3", "Release 1.4" and "Release 1.5").

Paths that touch the SRAMs are timed with typical-only views, and the SRAMs' power is only what
their Liberty states, so the timing of those paths, the power and the IR drop are estimates at
every level. The DRC and LVS take the SRAMs as the kit's black boxes, and the DRC does not check
density.

Base revision
-------------

The base runs ``core_clk`` at 11.111 ns with 40 ps of hold uncertainty and a maximum transition of
1.5 ns. Its layout uses the outline that the frozen netlist fills to 45%, a core of 3,226 x 2,149 um
in a die of 3,247 x 2,172 um (Sylph-RPE specification, section Floorplan, and run record "RTL
freeze and its outline"). From the freeze on, an RTL change needs a reason from a sign-off report,
a review finding or a failing test. The whole sign-off gives:

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Base revision: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Throughput
     - 2,250 cycles a profile
     - 2,250
     - bench ``+test=workload`` in the whole sign-off (1a29340)
   * - Latency, last stripe point to last wear word
     - at most 4,750 cycles
     - 4,439
     - bench ``+test=workload`` in the whole sign-off (1a29340)
   * - Setup at ss_100C_1v60, every mode
     - met
     - +0.442 ns (func), +10.99 ns (shift)
     - whole sign-off (1a29340)
   * - Hold with 40 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95
     - met
     - +0.040 ns at ff (func and shift), +0.273 ns (func) and +0.180 ns (shift) at ss
     - whole sign-off (1a29340)
   * - Maximum transition
     - 1.5 ns
     - met, worst 1.221 ns at ss (``u_sig.u_macro/addr0[4]``), 7 pins over 1.0 ns with the
       hand-off parasitics
     - whole sign-off, ``make check-routed`` (1a29340)
   * - Hold buffers
     - under 8% of cell area
     - 0.04% (84 cells)
     - ``make check-routed`` (1a29340)
   * - Static IR drop of the block's own grid
     - within 3% a rail, 6 mW an SRAM
     - 0.068% (1.22 mV) on VSS, 0.064% on VDD, fed at the block's met5 straps
     - whole sign-off (1a29340)
   * - Power on the workload
     - none set
     - 159.3 mW, of it 88.0 mW in the SRAMs
     - whole sign-off (1a29340)
   * - Clock skew, insertion, clock-pin slew
     - registers at ports within 300 ps of the mean
     - 0.275 ns skew, 4.14 ns mean insertion at ss, 133.2 ps slew at tt, port registers within
       0.169 ns (``core_clk``) and 0.010 ns (``ring_clk``) at ss
     - whole sign-off (1a29340)
   * - Utilization of the core
     - 45% at RTL freeze
     - 44.96% for the frozen floorplan netlist, 46.1% for the routed cells, taps and SRAMs
     - ``make outline`` (8f7d73c), whole sign-off (1a29340)
   * - Cells after synthesis
     - about 36,000
     - 68,527 (15,278 flip-flops), LANES = 4
     - whole sign-off (1a29340)
   * - Testbench, coverage, mutants, gate-level runs
     - all pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.8% lines and 99.3% branches, 30 of 30 and 18 of 20 mutants, 24 of 24
       gate-level runs
     - whole sign-off (1a29340)
   * - Steepest profile without overrun
     - stated in the specification (Steep profiles)
     - two jumps of 40 spacings (``two_jumps``) and a burst at the limit (``fifo_limit``) written
       whole, ``fifo_overrun`` flagged; the model tests of one cycle past the limit were not run
       in this run
     - bench ``+test=edges`` in the whole sign-off (1a29340), model tests (release 1.3, 87c8310)
   * - DRC, LVS, antennas, routing
     - clean, met1 to met4
     - clean, 0 router violations, no wire above met4
     - whole sign-off (1a29340)
   * - Scan chains
     - at most 1,000 flops, one clock each
     - 24 chains of 629 to 700 flops, all shifted
     - ``make scan-shift`` (1a29340)
   * - Pins and supply join
     - every pin at its row of the pin table, every strap joined
     - 159 signal pins as the table; 79 of 79 straps joined at each edge
     - ``make check-pins``, ``make supply-join`` (1a29340)
   * - Hand-off views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 2.9 ps at every port (155 in ``func``, 156 in ``shift``)
     - ``make read-views`` in ``make signoff-base`` (1a29340), again with the read-back of 0701445

The block is about 1.9 times the cell estimate. The refiner needs about 24 multipliers working on
one target a cycle to finish five iterations and the final pass inside its 2,048-cycle slot, and the
resampler carries each point through its length pipeline and queues 32 segments. The IR-drop figure
covers the block's own grid fed at its met5 straps, which the chip's grid drives. The drop of the
chip's grid above it adds to it and is not measured here.

Timing ECO
----------

The timing ECO is a script on the base's routed database. It meets 60 ps of hold uncertainty and a
maximum transition of 1.0 ns with the SRAMs, pins, power grid and clock tree frozen (run record
"Timing ECO"). The 1.0 ns limit stands in the ECO's constraints, because the locked limits hold the
base's 1.5 ns. On the new base it added 175 cells, and every cell that it touched is listed in
``runs/eco-cells.csv`` with its setup, hold and transition before and after. The whole sign-off
gives:

.. code-block:: text

    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: ECO revision: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Setup at ss_100C_1v60, every mode
     - met
     - +0.442 ns (func), +10.99 ns (shift)
     - whole ECO sign-off (1a29340)
   * - Hold with 60 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95
     - met
     - +0.054 ns (func) and +0.023 ns (shift) at ff, +0.348 ns (func) and +0.160 ns (shift) at ss
     - whole ECO sign-off (1a29340)
   * - Maximum transition
     - 1.0 ns
     - met, worst 0.957 ns at ss (``u_sig.u_macro/addr0[3]``), no pin over 1.0 ns with the
       hand-off parasitics
     - whole ECO sign-off, ``make check-eco`` (1a29340)
   * - Hold buffers
     - under 8% of cell area
     - 0.10% (176 cells, 92 of them added by the ECO)
     - ``make check-eco`` (1a29340)
   * - Cells added or resized
     - at most 1,500
     - 175 added (16 transition buffers, 92 hold buffers and 67 diodes), 0 resized; the sign-off
       counts the 108 buffers
     - ``make check-eco``, whole ECO sign-off (1a29340)
   * - Movement of start cells
     - at most 10 um
     - none moved or removed
     - ``make check-eco``, whole ECO sign-off (1a29340)
   * - SRAMs, pins, power grid, clock tree
     - frozen
     - 7 of 7 items unchanged against the base (ports, logic, clock tree, placement, pins, pin order
       and outline), 223 nets rerouted
     - whole ECO sign-off (1a29340)
   * - Equivalence with the unchanged RTL
     - proved
     - every output and all 15,278 registers equal to the synthesized netlist; against the RTL
       14,085 registers proved and the other 1,193 compare points matched in 64 random runs of
       20,000 cycles
     - whole ECO sign-off (1a29340)
   * - DRC, LVS, antennas, routing, IR drop
     - clean, within 3%
     - clean, 0.068%
     - whole ECO sign-off (1a29340)
   * - Scan chains
     - every chain shifts
     - 24 chains shifted
     - ``make scan-shift-eco`` (1a29340)
   * - Cells touched, with figures before and after
     - listed
     - ``runs/eco-cells.csv``, 175 cells
     - ``make eco-cells`` (1a29340)
   * - Hand-off views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 2.9 ps at every port (155 in ``func``, 156 in ``shift``)
     - ``make read-views`` in ``make signoff-base`` (1a29340), again with the read-back of 0701445

100 MHz grade
-------------

The grade is built from the base's RTL with clock gates of its own, synthesized at 10 ns and laid
out in the base's die with the base's pins and straps. It meets the ECO's hold and transition
targets in its own layout and takes up to 44,444 profiles a second. Gated SRAM port clocks, gated
segment FIFO entries and clock gates that synthesis infers keep its power on the workload under
the goal of 146 mW, and it carries spare-cell groups for later metal changes (Sylph-RPE
specification, section Power recovery and spare cells in the 100 MHz grade, and run records "Grade
power: closure with gating" and "Spare cells"). Its routed repair stage puts a clock buffer in
front of the spare flip-flops of each spare group (run record "Refine end at the port: new layouts
of every level").

The testbench applies each reset for its minimum rounded up to whole cycles of the level's period,
178 ns as 17 core cycles at 90 MHz and 18 at 100 MHz.

The whole sign-off gives:

.. code-block:: text

    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make LEVEL=sylph_rpe_100 signoff-grade`` stopped after the sign-off in the read-back's reference
item (0.000017 ns against 0.00001 ns in ``shift`` at ff). With the comparison of commit 0701445,
``make LEVEL=sylph_rpe_100 read-views-level`` passed on the same sign-off folder, and the power
breakdown ran by its own target, ``make LEVEL=sylph_rpe_100 power-breakdown power-breakdown-fault``.

.. list-table:: 100 MHz grade: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Core clock in the ``func`` mode
     - 10.0 ns (100 MHz), 0.33 ns setup uncertainty
     - met at 10.0 ns
     - whole grade sign-off (1a29340)
   * - Throughput and profile rate
     - at most 2,250 cycles a profile, at least 44,000 profiles/s
     - 2,250 cycles, 44,444 profiles/s
     - bench ``+test=workload`` in the whole grade sign-off (1a29340)
   * - Latency, last stripe point to last wear word
     - at most 4,750 cycles
     - 4,439
     - bench ``+test=workload`` in the whole grade sign-off (1a29340)
   * - Setup at ss_100C_1v60, every mode
     - met
     - +0.267 ns (func), +9.54 ns (shift)
     - whole grade sign-off (1a29340)
   * - Hold with 60 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95
     - met
     - +0.055 ns at ff, +0.325 ns at ss (func and shift)
     - whole grade sign-off (1a29340)
   * - Clock gate enables, every mode
     - met at ss and ff
     - met (no path fails in the sign-off); the enables' own slacks were not measured in this run
     - whole grade sign-off (1a29340), ``make groups`` not made (last in release 1.3, 87c8310)
   * - Maximum transition
     - 1.0 ns
     - met, worst 0.645 ns at ss (``u_dist_odd.u_macro/addr0[0]``), no pin over 1.0 ns with the
       hand-off parasitics
     - whole grade sign-off, ``make check-routed`` (1a29340)
   * - ``stripe_*`` budget
     - 7.222 ns outside, in and out
     - inputs +0.267 ns (``stripe_row[8]``), ``stripe_credit`` +0.755 ns at ss
     - whole grade sign-off (slack), ``make groups`` not made (1a29340)
   * - ``wear_*`` budget
     - 5.0 ns outside, in and out
     - ``wear_ready`` +1.027 ns, outputs +2.686 ns at ss
     - sign-off figures in ``make read-views-level`` of the grade (1a29340)
   * - ``ring_*`` and every port in ``shift``
     - 20 ns outside
     - ring +17.409 ns at least, every ``shift`` port met
     - sign-off figures in ``make read-views-level`` of the grade (1a29340)
   * - Port registers
     - within 300 ps of the mean clock arrival
     - within 0.052 ns (``core_clk``) and 0.005 ns (``ring_clk``) at ss
     - whole grade sign-off (1a29340)
   * - Hold buffers
     - under 8% of cell area
     - 1.75% (3,816 cells)
     - ``make LEVEL=sylph_rpe_100 check-routed`` (1a29340)
   * - Clock-tree slew, every pin of both trees
     - 1.0 ns in the routed check
     - worst 0.379 ns at ss, 0.166 ns at ff
     - ``make LEVEL=sylph_rpe_100 check-routed`` (1a29340)
   * - Spare cells
     - groups on a grid of about 200 um, about 100 groups, about 2% of cell area
     - 144 groups of 17 cells (2,448 cells), every tie cell with a free site on both sides, 98
       cells moved by repair by at most 6.36 um; one group clean in the kit's DRC deck
     - ``make spare-cells-routed``, ``make spares-drc`` of the grade (1a29340)
   * - Die, pins and supply straps
     - those of release 1.1
     - the abstract's outline (3,247 x 2,172 um), 159 signal pins and both supply pins equal the
       base's; every pin at its row of the pin table; 79 of 79 straps joined at each edge
     - ``make compare-abstract``, ``make check-pins``, ``make supply-join`` of the grade (1a29340)
   * - Core reset minimum
     - 178 ns (18 cycles)
     - applied as 180 ns (18 cycles), and every reset run passes
     - ``make LEVEL=sylph_rpe_100 bench-sim`` in ``make signoff-grade`` (1a29340)
   * - Scan shift, four-state and gate checks
     - every chain shifts, no unknown control output or clock
     - 24 chains of 629 to 700 flops shifted; four-state check passed; the SRAM wrapper testbench
       and the gate-known check passed, and each failed on its bad input
     - ``make scan-shift``, ``make four-state``, ``make sram-gate``, ``make check-gate-known`` of
       the grade (1a29340)
   * - Static IR drop
     - within 3% a rail, 6 mW an SRAM
     - 0.048% (0.86 mV), fed at the block's met5 straps
     - whole grade sign-off (1a29340)
   * - Power on the workload at 100 MHz
     - at most 146 mW
     - 122.5 mW, of it 56.8 mW in the SRAMs
     - whole grade sign-off (1a29340)
   * - Cells after synthesis
     - at most 72,000
     - 65,507 (15,278 flip-flops)
     - whole grade sign-off (1a29340)
   * - Routing
     - met1 to met4
     - met1 to met4, no wire above met4, 0 router violations
     - whole grade sign-off (1a29340)
   * - Testbench, coverage, mutants, gate-level runs
     - the locked release 1.1 testbench passes
     - 12 of 12 runs, 99.8% lines and 99.3% branches, 30 of 30 and 18 of 20 mutants, 24 of 24
       gate-level runs
     - whole grade sign-off (1a29340)
   * - DRC, LVS, antennas
     - clean
     - clean
     - whole grade sign-off (1a29340)
   * - Hand-off views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - every port within 1.2 ps
     - ``make read-views-level`` of the grade with the read-back of 0701445, on the sign-off of
       1a29340

Metal revision
--------------

The metal revision ``sylph_rpe_100_meco`` changes the grade's function for the chip's software.
Its five error counters hold at 0x8000, STATUS bit 4 reads count full and ID reads 0x52504502
(Sylph-RPE specification, section Metal revision of the 100 MHz grade). The level is laid out anew
from its own RTL, which make patches from ``eco/``, by the grade's stages and layout settings with
the grade's pin table, power grid and constraints. Its ``[frozen]`` table holds it to the grade's
routed layout in ports, pins, pin order and outline only, so that it fits the grade's slot and
abstract, and its cells, nets, clock tree and routing layers are its own. It keeps the grade's
locked limits as its targets and adds targets of its own. Release 1.5 (commit 1f36069) was the last
run of the earlier metal-only revision on 15 of the grade's spare cells (run record "Release 1.5").

``make LEVEL=sylph_rpe_100_meco signoff-meco`` runs the level's own checks as on the grade: the
routed check and its failing case, the scan shift and its failing case, every testbench run in the
simulator, the four-state and clock-gate checks, the SRAM wrapper's testbench, the gate-known check,
the register file testbench, the floorplan check, the spare cells on the routed layout and the DRC
of one group, the pins, the abstract against the grade's and the supply join. The whole sign-off,
the read-back of the views and the power breakdown follow. It ran on commit 6902950 on the layout
that the stages of 1a29340 built, and gives:

.. code-block:: text

    SIGNOFF PASS sylph_rpe_100_meco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: Metal revision: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Function
     - error counters hold at 0x8000, STATUS bit 4 count full, ID 0x52504502
     - the patched testbench's 12 runs pass on the patched RTL and 24 of 24 gate-level runs pass;
       the register file's testbench passes and fails on its faulty copy
     - whole sign-off (6902950), ``make regs-bench regs-bench-fault`` in ``make signoff-meco``
   * - Equivalence
     - the netlists equal the patched RTL
     - proved
     - whole sign-off (6902950), ``make equivalence`` (1a29340)
   * - Frozen against the grade's routed layout
     - ports, pins, pin order and outline kept
     - 4 of 4 items, 0 changes
     - whole sign-off (6902950)
   * - Throughput, latency
     - at least 44,000 profiles/s, at most 4,750 cycles
     - 2,250 cycles, 44,444 profiles/s; 4,439 cycles
     - bench ``+test=workload`` in the whole sign-off (6902950)
   * - Setup at ss_100C_1v60, every mode
     - met at 10.0 ns with 0.33 ns
     - +0.071 ns (func, ``stripe_row[5]``), +10.48 ns (shift)
     - whole sign-off (6902950)
   * - Hold with 60 ps uncertainty, ss and ff
     - met
     - +0.064 ns at ff (func and shift), +0.326 ns (func) and +0.368 ns (shift) at ss
     - whole sign-off (6902950)
   * - Maximum transition
     - 1.0 ns
     - worst 0.729 ns at ss (``u_prof2.u_macro/addr0[2]``)
     - whole sign-off (6902950)
   * - Port budgets
     - the grade's
     - stripe inputs +0.071 ns, ``stripe_credit`` +1.093 ns, ``wear_ready`` +0.702 ns, wear
       outputs +2.502 ns, ring +17.810 ns at least, at ss in ``func``
     - sign-off figures in ``make read-views-level`` (6902950)
   * - Clock tree
     - port registers within 300 ps of the mean arrival, clock pins at most 150 ps at tt
     - 0.420 ns skew, 4.12 ns mean insertion at ss, 129.0 ps slew at tt; every ``core_clk``
       register within 0.254 ns of the mean at ss
     - whole sign-off (6902950), ``make check-routed`` (1a29340)
   * - Clock-tree slew, every pin of both trees
     - 1.0 ns
     - worst 0.430 ns at ss, 0.186 ns at ff
     - ``make LEVEL=sylph_rpe_100_meco check-routed`` (1a29340)
   * - Hold buffers
     - under 8% of cell area
     - 2.32% (4,919 cells)
     - ``make LEVEL=sylph_rpe_100_meco check-routed`` (1a29340)
   * - Spare cells
     - the grade's groups and lattice, every tie cell with a free site on both sides, none removed
       or resized by repair
     - 137 groups of 17 cells (2,329 cells), every tie cell with a free site on both sides, 77
       cells moved by repair by at most 5.06 um; listed in ``runs/sylph_rpe_100_meco-spare-cells.csv``;
       one group's DRC clean and its faulty copy failing
     - ``make spare-cells-routed``, ``make spares-drc`` in ``make signoff-meco`` (6902950)
   * - Floorplan and scan
     - the grade's settings
     - outline 3,226.4 x 2,148.8 um, 46.0% of the core, 8 SRAMs legal, all 15,278 scan flip-flops
       in 24 chains and 274 spare flip-flops outside them; every chain shifts
     - ``make LEVEL=sylph_rpe_100_meco check-floorplan`` (1a29340), ``make scan-shift
       scan-shift-fault`` in ``make signoff-meco`` (6902950)
   * - Cells after synthesis of the patched RTL
     - at most 72,000
     - 65,802 (15,278 flip-flops)
     - whole sign-off (6902950)
   * - Static IR drop
     - within 3% a rail, 6 mW an SRAM
     - 0.048% (0.86 mV), fed at the block's met5 straps
     - whole sign-off (6902950)
   * - Power on the workload at 100 MHz
     - at most 146 mW
     - 120.3 mW, of it 56.8 mW in the SRAMs
     - whole sign-off (6902950), ``make power-breakdown``
   * - Routing
     - met1 to met4
     - met1 to met4, no wire above met4, 0 router violations
     - whole sign-off (6902950)
   * - Testbench, coverage, mutants, gate-level runs
     - the locked release 1.1 testbench passes
     - 12 of 12 runs, 99.8% lines and 99.3% branches, 30 of 30 and 18 of 20 mutants, 24 of 24
       gate-level runs
     - whole sign-off (6902950)
   * - Four-state, clock-gate and gate-known checks
     - no unknown control output, gates idle in blanking, gates and SRAMs known
     - passed; the failing cases of the SRAM wrapper's testbench and of the gate-known check fail
     - ``make four-state check-gate-idle sram-gate check-gate-known`` in ``make signoff-meco``
       (6902950)
   * - DRC, LVS, antennas
     - clean
     - clean
     - whole sign-off (6902950)
   * - Abstract, pins, supply join
     - the grade's, every strap joined
     - abstract equal to the grade's (159 signal pins, 0 changed), every pin at its row of the pin
       table, 79 of 79 straps joined
     - ``make compare-abstract``, ``make check-pins``, ``make supply-join`` in ``make signoff-meco``
       (6902950)
   * - Hand-off views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 1.5 ps at every port
     - ``make LEVEL=sylph_rpe_100_meco read-views-level`` (6902950, read-back of 0701445)

Compact derivative
------------------

The compact derivative ``sylph_rpe_compact`` is the base's RTL, unchanged and with LANES = 4, laid
out in a slot of 3,040 x 1,680 um with 60 ps of hold uncertainty and a maximum transition of 1.0 ns
(Sylph-RPE specification, section Compact derivative, and run record "Compact derivative:
closure").

The whole sign-off of the derivative, ``make LEVEL=sylph_rpe_compact signoff-compact
SIGNOFF_FLAGS=--record`` on commit 1a29340, gives ``SIGNOFF PASS`` with 29 checks passed. Its routed
repair stage ran again on that commit and left the final database as it was. Release 1.5 signed off
the level on the RTL before the mend (run record "Release 1.5").

.. list-table:: Compact derivative: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Setup at ss_100C_1v60, ``func`` and ``shift``, 0.33 ns uncertainty
     - met at 11.111 ns and 40 ns
     - +0.631 ns (func), +10.171 ns (shift)
     - whole sign-off of the derivative (1a29340)
   * - Hold with 60 ps uncertainty, ff_n40C_1v95 and ss_100C_1v60
     - met
     - +0.058 ns at ff, +0.285 ns at ss (func and shift)
     - whole sign-off of the derivative (1a29340)
   * - Maximum transition
     - 1.0 ns
     - met, worst 0.728 ns at ss (``u_cal_even.u_macro/addr1[8]``)
     - whole sign-off of the derivative (1a29340)
   * - Registers against the mean clock arrival
     - within 300 ps
     - every ``core_clk`` register within 0.106 ns of the mean at ss
     - ``make LEVEL=sylph_rpe_compact check-routed`` (1a29340)
   * - Hold buffers
     - under 8% of cell area
     - 0.06% (86 cells)
     - ``make LEVEL=sylph_rpe_compact check-routed`` (1a29340)
   * - Spare cells
     - 1.5% to 2.5% of the cell area
     - 121 groups (2,057 cells), every tie cell with a free site on both sides
     - ``make LEVEL=sylph_rpe_compact spare-cells-routed`` and ``spares-drc`` (1a29340)
   * - Cells after synthesis
     - at most 72,000
     - 68,527, the base's netlist
     - whole sign-off of the derivative (1a29340)
   * - Static IR drop of the block's own grid
     - within 3% a rail, 6 mW an SRAM
     - 0.074% (1.34 mV), fed at the block's met5 straps
     - whole sign-off of the derivative (1a29340)
   * - Power on the workload
     - none set
     - 161.4 mW, of it 88.0 mW in the SRAMs
     - whole sign-off of the derivative (1a29340)
   * - Throughput and latency
     - at most 2,250 cycles a profile and 4,750 cycles
     - 2,250 and 4,439
     - bench ``+test=workload`` in the whole sign-off of the derivative (1a29340)
   * - Die and utilization
     - at most 3,040 x 1,680 um, 58% to 66% at the floorplan
     - 3,040 x 1,680 um, 63.7% placed and 64.3% routed
     - ``make LEVEL=sylph_rpe_compact check-floorplan``, whole sign-off (1a29340)
   * - SRAM orientation, pins, chains, supply join
     - R0, MX, MY or R180, the base's sides and order, every strap joined
     - as specified, with the floorplan check's two failing cases; 24 chains shifted; 60 of 60
       straps joined at each edge
     - ``make LEVEL=sylph_rpe_compact check-floorplan``, ``scan-shift``, ``supply-join`` (1a29340)
   * - Routing, DRC, LVS, antennas
     - met1 to met4, clean
     - clean
     - whole sign-off of the derivative (1a29340)
   * - Views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 3.2 ps
     - ``make LEVEL=sylph_rpe_compact read-views-level`` (1a29340), again with the read-back of
       0701445
