Sylph-RPE results
=================

Sylph-RPE is signed off at five levels: the base ``sylph_rpe`` at 90 MHz, its timing ECO
``sylph_rpe_eco``, the 100 MHz grade ``sylph_rpe_100``, the grade's metal revision
``sylph_rpe_100_meco`` and the compact derivative ``sylph_rpe_compact``. All five were signed off
together in the release 1.5 run (run record "Release 1.5"). Each table below sets a level's targets
against its measured figures, and its last column names the run that made each figure.

The base's, the ECO's and the grade's figures come from the release 1.3 run, ``make signoff
SIGNOFF_FLAGS=--record`` in a fresh clone of 87c8310 laid beside the project's checkout, so that the
lock check compared the locked limits and testbench (run record "Release 1.3"). The release 1.4 run,
the same command in a fresh clone of 8f59645, rebuilt these three levels with the same RTL,
netlists, DEF sections, GDS and hand-off views as release 1.3, signed them off again and wrote the
same figures into ``runs/signoff.csv`` (run record "Release 1.4"). The metal revision's figures
are that run's. You can repeat any of them with the same command, and note that ``--record``
rewrites ``runs/signoff.csv`` with the figures of your run.

Base revision
-------------

The base runs ``core_clk`` at 11.111 ns with 40 ps of hold uncertainty and a maximum transition of
1.5 ns. Its layout uses the outline that the frozen netlist fills to 45%, a core of 3,226 x 2,149 um
in a die of 3,247 x 2,172 um (Sylph-RPE specification, section Floorplan, and run record "RTL
freeze and its outline"). From the freeze on, an RTL change needs a reason from a sign-off report,
a review finding or a failing test. A review of the signed-off design changed the resampler, the
shift-mode constraints and the refiner's placement, and both revisions were built and signed off
again (run record "Closure of the layout review"). The whole sign-off gives ``SIGNOFF PASS`` with
29 checks passed.

.. list-table:: Base revision: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Throughput
     - 2,250 cycles a profile
     - 2,250
     - bench ``+test=workload`` in the whole sign-off (release 1.3, 87c8310)
   * - Latency, last stripe point to last wear word
     - at most 4,750 cycles
     - 4,439
     - bench ``+test=workload`` in the whole sign-off (release 1.3, 87c8310)
   * - Setup at ss_100C_1v60, every mode
     - met
     - +0.683 ns (func), +9.68 ns (shift)
     - whole sign-off (release 1.3, 87c8310)
   * - Hold with 40 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95
     - met
     - +0.046 ns at ff (func and shift), +0.282 ns at ss
     - whole sign-off (release 1.3, 87c8310)
   * - Maximum transition
     - 1.5 ns
     - met, worst 1.189 ns at ss; 39 pins over 1.0 ns with the hand-off parasitics
     - whole sign-off, ``make check-routed`` (release 1.3, 87c8310)
   * - Hold buffers
     - under 8% of cell area
     - 0.00% (5 cells)
     - ``make check-routed`` (release 1.3, 87c8310)
   * - Static IR drop of the block's own grid
     - within 3% a rail, 6 mW an SRAM
     - 0.068% (1.2 mV), fed at the block's met5 straps
     - whole sign-off (release 1.3, 87c8310)
   * - Power on the workload
     - none set
     - 159.3 mW, of it 88.0 mW in the SRAMs
     - whole sign-off (release 1.3, 87c8310)
   * - Clock skew, insertion, clock-pin slew
     - registers at ports within 300 ps of the mean
     - 0.243 ns skew, 2.93 ns mean insertion at ss, 128.6 ps slew at tt, port registers within
       0.054 ns
     - whole sign-off (release 1.3, 87c8310)
   * - Utilization of the core
     - 45% at RTL freeze
     - 44.96% for the frozen floorplan netlist, 46.2% for the routed cells, taps and SRAMs
     - ``make outline`` (8f7d73c), whole sign-off (release 1.3, 87c8310)
   * - Cells after synthesis
     - about 36,000
     - 68,589 (15,279 flip-flops), LANES = 4
     - whole sign-off (release 1.3, 87c8310)
   * - Testbench, coverage, mutants, gate-level runs
     - all pass, 90% lines and branches, 85% and 70% of mutants
     - 12 of 12 runs, 99.8% lines and 99.3% branches, 30 of 30 and 18 of 20 mutants, 24 of 24
       gate-level runs
     - whole sign-off (release 1.3, 87c8310)
   * - Steepest profile without overrun
     - stated in the specification (Steep profiles)
     - two jumps of 40 spacings and a burst at the limit written whole, one cycle past it flagged
     - bench ``+test=edges`` (release 1.3, 87c8310), model tests
   * - DRC, LVS, antennas, routing
     - clean
     - clean
     - whole sign-off (release 1.3, 87c8310)
   * - Scan chains
     - at most 1,000 flops, one clock each
     - 24 chains of 630 to 700 flops, all shifted
     - ``make scan-shift`` in ``make signoff`` (release 1.3, 87c8310)

The block is about 1.9 times the cell estimate. The refiner needs about 24 multipliers working on
one target a cycle to finish five iterations and the final pass inside its 2,048-cycle slot, and the
resampler carries each point through its length pipeline and queues 32 segments. The IR-drop figure
covers the block's own grid fed at its met5 straps, which the chip's grid drives. The drop of the
chip's grid above it adds to it and is not measured here.

Timing ECO
----------

The timing ECO is a script on the base's routed database. It meets 60 ps of hold uncertainty and a
maximum transition of 1.0 ns with the SRAMs, pins, power grid and clock tree frozen (run record
"Timing ECO"), and its whole sign-off gives ``SIGNOFF PASS`` with 30 checks passed. The 1.0 ns
limit stands in the ECO's constraints, because the locked limits hold the base's 1.5 ns. Every cell
that the ECO touched is listed in ``runs/eco-cells.csv`` with its setup, hold and transition before
and after.

.. list-table:: ECO revision: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Setup at ss_100C_1v60, every mode
     - met
     - +0.683 ns (func), +9.68 ns (shift)
     - whole ECO sign-off (release 1.3, 87c8310)
   * - Hold with 60 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95
     - met
     - +0.063 ns at ff (func and shift), +0.362 ns at ss
     - whole ECO sign-off (release 1.3, 87c8310)
   * - Maximum transition
     - 1.0 ns
     - met, worst 0.928 ns at ss
     - whole ECO sign-off, ``make check-eco`` (release 1.3, 87c8310)
   * - Hold buffers
     - under 8% of cell area
     - 0.01% (21 cells)
     - ``make check-eco`` (release 1.3, 87c8310)
   * - Cells added or resized
     - at most 1,500
     - 87 added (29 transition buffers, 16 hold buffers, 42 diodes), 0 resized; the sign-off
       counts the 45 buffers
     - ``make check-eco``, whole ECO sign-off (release 1.3, 87c8310)
   * - Movement of start cells
     - at most 10 um
     - none moved or removed
     - ``make check-eco``, whole ECO sign-off (release 1.3, 87c8310)
   * - SRAMs, pins, power grid, clock tree
     - frozen
     - unchanged (ports, logic, clock tree, placement, pins, pin order and outline against the base)
     - whole ECO sign-off (release 1.3, 87c8310)
   * - Equivalence with the unchanged RTL
     - proved
     - equivalence and RTL comparison passed
     - whole ECO sign-off (release 1.3, 87c8310)
   * - DRC, LVS, antennas, routing, IR drop
     - clean, within 3%
     - clean, 0.068%
     - whole ECO sign-off (release 1.3, 87c8310)
   * - Cells touched, with figures before and after
     - listed
     - ``runs/eco-cells.csv``
     - ``make eco-cells`` (release 1.3, 87c8310)

100 MHz grade
-------------

The grade is built from the base's RTL with clock gates of its own, synthesized at 10 ns and laid
out in the base's die with the base's pins and straps. It meets the ECO's hold and transition
targets in its own layout and takes up to 44,444 profiles a second. Release 1.3 lowered its power on
the workload from 172.2 to 122.7 mW, under the goal of 146 mW, with gated SRAM port clocks, gated
segment FIFO entries and clock gates that synthesis infers, and it added 139 spare-cell groups for a
metal-only change (Sylph-RPE specification, section Power recovery and spare cells in the 100 MHz
grade). The whole sign-off gives ``SIGNOFF PASS`` with 29 checks passed (run records "Speed grade:
first placement at 10 ns", "Speed grade: closure at 10 ns", "Grade power: first placement with
gating", "Grade power: closure with gating" and "Spare cells").

The testbench applies each reset for its minimum rounded up to whole cycles of the level's period,
178 ns as 17 core cycles at 90 MHz and 18 at 100 MHz. In the release 1.3 run it still applied
160 ns on the grade, as the core reset row shows.

.. list-table:: 100 MHz grade: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run (commit)
   * - Core clock in the ``func`` mode
     - 10.0 ns (100 MHz), 0.33 ns setup uncertainty
     - met at 10.0 ns
     - whole grade sign-off (release 1.3, 87c8310)
   * - Throughput and profile rate
     - at most 2,250 cycles a profile, at least 44,000 profiles/s
     - 2,250 cycles, 44,444 profiles/s
     - bench ``+test=workload`` in the whole grade sign-off (release 1.3, 87c8310)
   * - Latency, last stripe point to last wear word
     - at most 4,750 cycles
     - 4,439 (no refiner stage added)
     - bench ``+test=workload`` in the whole grade sign-off (release 1.3, 87c8310)
   * - Setup at ss_100C_1v60, every mode
     - met
     - +0.393 ns (func), +11.59 ns (shift)
     - whole grade sign-off (release 1.3, 87c8310)
   * - Hold with 60 ps uncertainty, ss_100C_1v60 and ff_n40C_1v95
     - met
     - +0.041 ns at ff (func and shift), +0.273 ns at ss
     - whole grade sign-off (release 1.3, 87c8310)
   * - Clock gate enables, every mode
     - met at ss and ff
     - setup +1.839 ns (func) and +31.84 ns (shift) at ss, hold +0.318 ns at ff
     - ``make groups`` on the routed grade, whole grade sign-off (slack) (release 1.3, 87c8310)
   * - Maximum transition
     - 1.0 ns
     - met, worst 0.854 ns at ss; no pin over 1.0 ns with the hand-off parasitics
     - whole grade sign-off, ``make check-routed`` (release 1.3, 87c8310)
   * - ``stripe_*`` budget
     - 7.222 ns outside, in and out
     - inputs +0.382 ns, ``stripe_credit`` +0.667 ns
     - ``make groups`` on the routed grade, whole grade sign-off (slack and constraint checks)
       (release 1.3, 87c8310)
   * - ``wear_*`` budget
     - 5.0 ns outside, in and out
     - ``wear_ready`` +1.000 ns, outputs +2.151 ns
     - ``make groups`` on the routed grade, whole grade sign-off (release 1.3, 87c8310)
   * - ``ring_*`` and every port in ``shift``
     - 20 ns outside
     - ring +17.204 ns at least
     - ``make groups`` on the routed grade (release 1.3, 87c8310)
   * - Port registers
     - within 300 ps of the mean clock arrival
     - within 0.118 ns (``core_clk``) and 0.013 ns (``ring_clk``) at ss
     - whole grade sign-off (release 1.3, 87c8310)
   * - Clock-tree slew, every pin of both trees
     - no limit in the constraints
     - worst 0.386 ns at ss, 0.171 ns at ff
     - ``make check-routed`` of the grade (release 1.3, 87c8310)
   * - Hold buffers
     - under 8% of cell area
     - 0.56% (1,286 cells)
     - ``make check-routed`` of the grade (release 1.3, 87c8310)
   * - Static IR drop
     - within 3% a rail, 6 mW an SRAM
     - 0.048% (0.9 mV), fed at the block's met5 straps
     - whole grade sign-off (release 1.3, 87c8310)
   * - Power on the workload at 100 MHz
     - at most 146 mW
     - 122.7 mW, of it 56.8 mW in the SRAMs (release 1.2: 172.2 mW)
     - whole grade sign-off, ``make power-breakdown`` (release 1.3, 87c8310)
   * - Spare cells
     - groups on a grid of about 200 um, about 100 groups, about 2% of cell area
     - 139 groups of 17 cells on a 200 um lattice, 100 um in the refiner, resampler and ring; 2.1%
       of cell area; every tie cell with a free site on both sides; 278 flip-flops off the chains
     - ``make spare-cells-routed``, ``make spares-drc``, ``make check-floorplan`` of the grade
       (release 1.3, 87c8310)
   * - Cells after synthesis
     - at most 72,000
     - 65,560 (15,279 flip-flops)
     - whole grade sign-off (release 1.3, 87c8310)
   * - Die, pins and supply straps
     - those of release 1.1
     - the same die of 3,247 x 2,172 um; the abstract's outline, 159 signal pins and both supply
       pins equal the base's; every pin at its row of the pin table; 79 of 79 straps joined at each
       edge
     - whole grade sign-off, ``make compare-abstract``, ``make check-pins``, ``make supply-join``
       (release 1.3, 87c8310)
   * - Routing
     - met1 to met4
     - met1 to met4, no met5 wire
     - whole grade sign-off (release 1.3, 87c8310)
   * - Testbench, coverage, mutants, gate-level runs
     - the locked release 1.1 testbench passes
     - 12 of 12 runs, 99.8% lines and 99.3% branches, 30 of 30 and 18 of 20 mutants, 24 of 24 gate-level runs
     - whole grade sign-off (release 1.3, 87c8310)
   * - Core reset minimum
     - 178 ns (18 cycles)
     - applied as 180 ns (18 cycles), and every reset run passes
     - ``make LEVEL=sylph_rpe_100 bench`` (bc44d38); release 1.3 applied 160 ns
   * - Equivalence, scan shift, four-state and gate checks
     - proved, every chain shifts, no unknown control output or clock
     - equivalent with the gating hints; 24 chains of 630 to 700 flops; passed; the SRAM wrapper
       testbench and the gate-known check passed
     - ``make equivalence``, ``make scan-shift``, ``make four-state``, ``make sram-gate``,
       ``make check-gate-known`` of the grade (release 1.3, 87c8310)
   * - DRC, LVS, antennas
     - clean
     - clean
     - whole grade sign-off (release 1.3, 87c8310)
   * - Hand-off views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 1.5 ps
     - ``make read-views-level`` of the grade (release 1.3, 87c8310)

Metal revision
--------------

The metal revision ``sylph_rpe_100_meco`` changes the grade in the metal layers alone, on 15 of its
spare cells. Its five error counters hold at 0x8000, STATUS bit 4 reads count full and ID reads
0x52504502 (Sylph-RPE specification, section Metal revision of the 100 MHz grade). It keeps the
grade's locked limits, adds targets of its own and has a frozen table. The figures are those of the
level's whole sign-off and own checks in the release 1.4 run of 8f59645, and they equal those of
its first sign-off in the project's build of a877046 (run records "Release 1.4", "Metal-only
change: patch and spare budget" and "Metal-only change: routing and sign-off"). The whole sign-off
gives ``SIGNOFF PASS`` with 30 checks passed.

.. list-table:: Metal revision: targets against measured results
   :header-rows: 1

   * - Target
     - Specification
     - Result
     - Run
   * - Function
     - error counters hold at 0x8000, STATUS bit 4 count full, ID 0x52504502
     - the patched testbench's 12 runs pass on the patched RTL and on both netlists (48 of 48
       gate-level runs), the register file's testbench passes, equivalent to the patched RTL
     - whole sign-off of the level, ``make regs-bench``, ``make equivalence``
   * - Frozen against the rebuilt grade
     - ports, clock tree, logic, base layers, pins, pin order and outline kept, met1 to met5 held
       outside the listed names
     - 13 of 13 items, every ``except`` name matched; 0 cells added, removed, resized or moved; 34
       nets rerouted
     - whole sign-off of the level (frozen)
   * - Start database
     - the grade rebuilt equal to release 1.3
     - 60 items equal to the committed digests
     - ``make grade-start``
   * - Masks
     - li1 and every layer below mcon, via4 and met5 as the grade's; met4 and via3 kept if possible
     - below mcon, via4 and met5 unchanged; mcon to met3 changed, and met4 and via3 lose the old
       segments of three rerouted nets
     - ``make LEVEL=sylph_rpe_100_meco masks``
   * - Spare cells
     - at least 20% of each type within reach left unused
     - 15 cells in 4 groups; at least 75% of each type within 250 um left unused; no flip-flop
     - ``make metal-spares``, ``make metal-budget``
   * - Setup at ss_100C_1v60, every mode
     - met at 10.0 ns with 0.33 ns
     - +0.390 ns (func), +11.59 ns (shift)
     - whole sign-off of the level
   * - Hold with 60 ps uncertainty, ss and ff
     - met
     - +0.041 ns at ff, +0.273 ns at ss
     - whole sign-off of the level
   * - Maximum transition
     - 1.0 ns
     - 0.854 ns at ss; worst on a touched net 0.804 ns
     - whole sign-off of the level, ``make metal-touched``
   * - Port registers, hold buffers
     - within 300 ps of the mean arrival; under 8% of cell area
     - within 0.265 ns at ss; 0.56%
     - ``make LEVEL=sylph_rpe_100_meco check-routed``
   * - Static IR drop
     - within 3% a rail
     - 0.048% (0.9 mV)
     - whole sign-off of the level
   * - Power on the workload at 100 MHz
     - at most 146 mW
     - 122.7 mW
     - whole sign-off of the level
   * - Throughput, latency
     - at least 44,000 profiles/s; at most 4,750 cycles
     - 44,444 profiles/s (2,250 cycles); 4,439 cycles
     - whole sign-off of the level
   * - Cells after synthesis of the patched RTL
     - at most 72,000
     - 65,693
     - whole sign-off of the level
   * - Die, abstract, pins, supply join
     - the grade's
     - the same die; abstract equal to the grade's; every pin at its row of the pin table; 79 of 79
       straps joined at each edge
     - ``make compare-abstract``, ``make check-pins``, ``make supply-join`` of the level
   * - Port timing against the grade
     - the grade's port budgets
     - every port meets its budget; slacks move by at most 6.9 ps, ``core_clk`` arrives 2.3 ps later
       at ss
     - whole sign-off of the level, ``make LEVEL=sylph_rpe_100_meco metal-ports`` (on the build of
       release 1.4's run of 8f59645, report at bfc4d96)
   * - DRC, LVS, antennas, routing
     - clean, met1 to met4
     - clean; no diode added, three antenna faults mended by a change of layer
     - whole sign-off of the level
   * - Scan shift, four-state and gate-known checks
     - every chain shifts, no unknown control output or clock
     - 24 chains; passed; 50 gates and 8 SRAMs known
     - ``make scan-shift``, ``make four-state``, ``make check-gate-known`` of the level
   * - Hand-off views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 1.5 ps
     - ``make LEVEL=sylph_rpe_100_meco read-views-level``

Compact derivative
------------------

The compact derivative ``sylph_rpe_compact`` is signed off in the project's build:
``make LEVEL=sylph_rpe_compact signoff-compact SIGNOFF_FLAGS=--record`` on commit 462e5b4 gave
``SIGNOFF PASS sylph_rpe_compact: 29 passed``, with every own check (run record "Compact derivative:
closure"). Every figure below is from that run unless the table names another, and the release 1.5
run, ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 1f36069, gave the same.

.. list-table:: Compact derivative: targets against measured figures
   :header-rows: 1

   * - Target
     - Limit
     - Measured
   * - Setup at ss_100C_1v60, ``func`` / ``shift``, 0.33 ns uncertainty
     - met at 11.111 ns and 40 ns
     - +0.606 / +10.657 ns
   * - Hold at ff_n40C_1v95 / ss_100C_1v60, 60 ps uncertainty
     - met
     - +0.074 / +0.385 ns
   * - Maximum transition
     - 1.0 ns
     - 0.784 ns at ss (``u_cal_even.u_macro/addr0[5]``)
   * - Port budgets outside the block, ``func`` and ``shift``
     - the base's
     - met; port registers within 0.135 ns of their clock's mean arrival (window 0.300 ns)
   * - Clock-tree slew at every pin
     - 1.0 ns
     - 0.421 ns at ss, 0.200 ns at ff (``make LEVEL=sylph_rpe_compact check-routed``)
   * - Hold buffers
     - under 8% of cell area
     - 168 cells, 0.09%
   * - Static IR drop, worst rail
     - within 3%, 6 mW an SRAM
     - 0.074% (1.34 mV)
   * - Routing, DRC, LVS, antennas
     - met1 to met4, clean
     - clean, 0 router violations
   * - Cells after synthesis
     - at most 72,000
     - 68,589, the base's netlist (``make synth-shared``)
   * - Throughput, latency
     - at most 2,250 cycles a profile, 4,750 cycles
     - 2,250 and 4,439
   * - Die
     - at most 3,040 x 1,680 um (5,107,200 um2)
     - 3,040 x 1,680 um, core 64.3% full when routed
   * - SRAM orientation, pins, chains
     - R0, MX, MY or R180, the base's sides and order, 24 chains of at most 1,000
     - met (``make LEVEL=sylph_rpe_compact check-floorplan``); chains of 630 to 700 flip-flops
   * - Spare cells
     - 1.5% to 2.5% of the cell area
     - 124 groups, 1.92% (``make LEVEL=sylph_rpe_compact spare-cells``)
   * - Supply join at the new slot
     - every strap joined, none of the other net
     - 60 of 60 at each edge
   * - Views read back
     - within 10 ps of the sign-off, ss and ff, both modes
     - within 0.3 ps
   * - Power on the workload
     - reported, not bound
     - 163.2 mW, against the base's 159.3 mW
