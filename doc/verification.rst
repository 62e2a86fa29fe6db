Sylph-RPE verification
======================

The top-level testbench ``sylph_rpe_tb`` drives the block only at its ports, as the interface
document (Sylph-RPE interface) describes them, and checks every wear record word against the
reference model's expectation in ``tests/cases``. It loads the calibration, signature and distance
tables over the register ring, writes the settings of each case, sets CONTROL.run and streams the
stripe points of the case at their cycles.

Testbench
---------

.. list-table::
   :header-rows: 1

   * - Part
     - File
     - Job
   * - ring master
     - ``tb/rpe_tb_ring_master.sv``
     - sends requests with an idle slot after each packet and one request outstanding, checks
       every reply, passes foreign packets and expects them back unchanged and in order
   * - stripe driver
     - ``tb/rpe_tb_stripe_driver.sv``
     - sends each point at its cycle while it holds a credit, and checks that every point is
       credited within 3 cycles and that a core reset returns exactly eight initial credits
   * - wear monitor
     - ``tb/rpe_tb_wear_monitor.sv``
     - drives ``wear_ready``, holds the valid/ready rules, and matches each record by its profile
       sequence against the expected words, every word once and in order
   * - case data
     - ``tb/rpe_tb_cases.sv``
     - reads the hex files of ``tests/cases``
   * - runs
     - ``tb/sylph_rpe_tb.sv``
     - clocks, resets, the runs, the watchdog and the verdict

Each run prints its progress, ends with ``BENCH PASS`` or ``BENCH FAIL``, and stops at a watchdog
if it hangs. A failed check prints the run, the core cycle and, for a record, the profile sequence,
the word and both values.

Bench runs
----------

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``+test=workload``
     - ten profiles at the 2,250-cycle cadence with ``wear_ready`` high. Prints ``FIGURE
       profile_cycles`` (mean cycles between record completions) and ``FIGURE latency_cycles``
       (longest time from a profile's last point to its last wear word), and gives the activity for
       power. Each record must end before the blanking of the line in which it is refined, and
       STATUS must show the refine idle in every blanking.
   * - ``+test=ring``
     - reset values, every register and all three tables written and read back, refused table
       access while running, forwarding, malformed packets counted in RING_ERR
   * - ``+test=backpressure``
     - ``wear_ready`` random in every cycle, then held low for three lines so that profiles are
       dropped, then the recovery
   * - ``+test=wear_hold_status``
     - one profile at a time with CONTROL.run cleared after its last point, and ``wear_ready`` held
       low after 257, 258, 255 and 253 words of its record. Fifty cycles into each stall STATUS must
       read 0x09 and a calibration read and a distance write must get status busy, and after the
       release STATUS must read 0 with both tables as loaded.
   * - ``+test=wear_hold_stream``
     - nine profiles at the 2,250-cycle cadence, with the record of profile 1 held after 257 words
       across three column 0s. The search must keep profile 2 and profiles 3 to 5 must be discarded
       and counted in DROPPED, so that records 0, 1, 2, 6, 7 and 8 arrive in order.
   * - ``+test=edges``
     - every case of ``tests/cases`` but the workload and grid_low, each from a core reset: missing
       and duplicated columns, long segments cut at the close, few points, grid edges and targets
       off the grid, and steep profiles. These are two jumps of 40 spacings that must be written
       whole, a burst that fills the segment FIFO exactly at the specification's limit without an
       overrun, the same burst one cycle past it, and a stray reflection far past it, both flagged
       overrun.
   * - ``+test=late``
     - a profile 1,000 cycles late, a short profile closing 500 cycles into a search, and a
       profile that stops mid-line
   * - ``+test=reset_core``
     - a core reset at column 700, in mid-record and with a request in flight, requests and
       forwarding during a reset, points from the first edges after it
   * - ``+test=reset_ring``
     - a ring reset ending at each flit of a write, in mid-reply and with profiles streaming, and a
       request in the first ring cycle after it
   * - ``+test=reset_cdc``
     - each reset in each core cycle of a table write and a table read crossing the clocks, with
       the table read back
   * - ``+test=reset_both``
     - both resets together from an arbitrary state and in mid-traffic, with the tables kept
   * - ``+test=ring_release``
     - a read whose header is sampled at each of the first six ring edges after a ring reset, three
       times over. It must be lost up to the third edge and answered from the fourth, the node must
       answer the next read after a lost one, and RING_ERR must stay 0.
   * - ``+test=reply_forward``
     - reads of one and of ten registers, each followed after one, two and three idle slots by a
       34-flit packet for another node, then a read followed by two such packets one idle slot
       apart. Every forwarded packet must come back unchanged and the reply whole and correct, after
       the forwarded packets. The forwarded packet must also leave ``ring_out`` sooner after the
       read than the reply does on a quiet ring, or the run no longer holds the reply back.
   * - ``+test=reset_request``
     - a six-word table read and a six-word table write, each with a core reset asserted in one
       core cycle from the ring edge that takes the request's last flit to three ring cycles after
       the reply of a quiet ring, every cycle in turn. Every request must get exactly one reply,
       status reset or the whole correct reply, and a cut write may leave only a leading part of its
       burst. A read sent as the reset pin rises is taken after the node must serve requests again,
       so it must be answered ok.
   * - ``+test=spacing_write``
     - SPACING changed over the ring from column 300 to column 1200 of a workload profile. A profile
       keeps the spacing that it opened with (Resampler, section Ports), so every record must still
       match the workload case.
   * - ``+test=grid_low``
     - a workload profile on the first distance table, then the second table (``dist_low.hex``)
       written over the ring with the engine stopped and case grid_low run on it, whose final pass
       takes targets past the grid's left and bottom edges. The first table is then written back
       and case grid_top run on it.

Resets are applied at their minimum lengths rounded up to whole cycles of the level's period: 178 ns
of core reset, which is 17 cycles at 90 MHz and 18 at 100 MHz, and one ring cycle. Each run prints
the lengths that it applies. A run with
``+ring_ns`` moves the ring clock by less than 1% so that the two clocks drift through their
phases.

The sign-off command accepts at most twelve runs, so ``+then=NAME`` starts a second test in the same
simulation once the first has finished, from its own power-up. ``design.json`` runs
``reply_forward`` after ``ring``, ``wear_hold_stream`` after the first ``backpressure`` run,
``spacing_write`` after the second, ``wear_hold_status`` after ``edges``, ``grid_low`` after
``late``, ``ring_release`` after ``reset_ring``, and ``reset_request`` after both ``reset_cdc``
runs, so that its sweep meets both drifts of the ring clock. Each can also be run alone with
``+test=NAME``.

Running the testbench
---------------------

The sign-off command runs every run of ``design.json`` in the simulator, at the first clock's
period, and for the 100 MHz grade every run of ``designs/sylph_rpe_100.json`` at 10 ns with the same
testbench, which applies 180 ns of core reset there. To run them yourself,
prepare the file list and the run-time copies of the kit's SRAM and clock-gate models, then give
``scripts/bench.py`` the built simulation:

.. code-block:: text

    python3 scripts/bench.py prepare
    python3 scripts/bench.py run -- SIMULATION
    python3 scripts/bench.py four-state -- SIMULATION

The commands of each simulator are in ``tools/``. The four-state run checks that ``stripe_credit``,
``wear_valid`` and ``ring_out_valid`` are known from the first edge after the reset pins fall.

What the testbench cannot see
-----------------------------

The enables of the clock gates ``u_cg_lanes`` and ``u_cg_refiner`` are inside the block. The
testbench checks the refiner through record timing and STATUS. The lanes can be seen only inside the
block, so ``make check-gate-idle`` runs the workload again with the assertion module
``tests/gate_idle/rpe_gate_idle_check.sv`` bound into the top. Once three lines have arrived at the
2,250-cycle cadence with ``wear_ready`` high, it fails if either enable is high from 16 cycles after a
line's column 2047 to 16 cycles before the next column 0. With a margin of 0 cycles instead of 16 it
fails, because both stages start 13 cycles before each column 0, which shows that the check can
fire.

In the ``backpressure`` run the testbench does not check which profile the engine drops, only that
the DROPPED and RECORDS counters agree with the records that arrive. Only ``wear_hold_stream``
checks which profiles are discarded. The short profiles of the ``late`` run have no expected
words, so only their structure and flags are checked.

Unit testbenches
----------------

Each unit also has a testbench of its own under ``tb/unit``, driven by vectors that its model writes
under ``build/unit``. They compare every output of the unit in every cycle, or every record word,
and are kept for work on a unit. They are not part of the sign-off runs.

Mutants
-------

The sign-off command's mutation check runs the twelve runs against single-bit faults in the RTL.
They catch all 30 mutants drawn over all modules and 18 of the 20 drawn in control logic, where the
check needs 26 and 14. The two survivors, and why each survives, are in the run record of the check
(``runs/mutants.rst``).

CI runs the same check on the 100 MHz grade's RTL, which has gated SRAM ports and FIFO entries of
its own. It catches 30 of 30 and 18 of 20, with the same two survivors. One mutant drawn in the
grade's SRAM wrapper, port 1's select stuck at 1 on the macro's chip select, is set aside by the
check, because it changes only the macro's pins while the port's clock is stopped. A mutant that
only keeps a clock running cannot be seen at the block's ports, so the wrapper has a testbench of its
own (``make sram-gate``), and it fails on a copy with that chip select held low, with 3,747 selects
reaching the macro in scan mode.

Metal revision of the grade
---------------------------

The metal revision ``sylph_rpe_100_meco`` runs the same testbench with two patches in ``eco/``,
which make applies to copies in ``build/sylph_rpe_100_meco/tb``. ``eco/rpe_tb_pkg.patch`` expects ID
0x52504502. ``eco/sylph_rpe_tb.patch`` adds two tests, chained onto existing runs so that the
level's design file has as many runs as the grade's: ``+then=ring_err_hold`` after
``+test=reset_both +seed=5`` and ``+then=order_hold`` after ``+test=reset_both +seed=6``. Each takes
its counter to 0x7FFF with STATUS bit 4 low, then to 0x8000 with bit 4 high, and keeps it there
under further events: ORDER_ERR under 2,000 more dropped points, RING_ERR under 1,000 more
header-only packets and one long malformed packet. A ring reset leaves the counter and bit 4 as they
are, and a core reset clears them. RING_ERR is driven with header-only packets, 32,767 of them in
262,152 core cycles (2.62 ms), so that a run on the netlist stays inside the sign-off's time limit.

The register file has a testbench of its own, ``eco/rpe_regs_tb.sv``, which drives every event input
directly on the patched RTL through a wrapper with a packed table port (``eco/rpe_regs_unit.sv``).
It takes each error counter to 0x8000 and holds it there, wraps PROFILES and RECORDS, delivers the
event that reaches 0x8000 alone, in the cycle in which a read samples the counter or STATUS, and one
cycle earlier, blocks each counter by its own bit 15 only, and resets the core in mid-count and at
0x8000 (``make regs-bench``). ``make regs-bench-fault`` runs it on the released register file, where
it fails on the ID, on STATUS bit 4 and on a counter past 0x8000. Its mutants are drawn by the
sign-off command on the register file alone (``make regs-mutants``, 30 of 30 and 20 of 20 caught)
and on the register file inside the top with every other unit kept as written
(``make regs-mutants-top``, 26 of 30 and 15 of 20). Seven mutants of the register file survive the
top-level testbench, each of them a change that only the register file's request timing or its idle
outputs show. Each was applied by hand to a copy of the register file and fails its own testbench,
but no make target repeats that. Two survivors of that draw lie outside the register file, in the
unchanged top (``mem_p1_en[5]`` stuck at 1 and the search buffer's select stuck at 1), and are not
caught by either testbench.

The level is laid out from its own netlist as the grade is, so the checks of the next section run
on its own netlist and layout with ``LEVEL=sylph_rpe_100_meco``. ``make signoff-meco`` runs the
routed check, the scan shift, every testbench run in the simulator, the four-state, clock-gate and
gate-known checks, the SRAM wrapper's testbench, the floorplan check, the spare-cell check on the
routed layout, ``make spares-drc``, the pins, the supply join, the read-back of the views and the
power breakdown, together with the register file testbench above. Its abstract is compared with
the grade's, not the base's (``make LEVEL=sylph_rpe_100_meco compare-abstract``), and
``make LEVEL=sylph_rpe_100_meco compare-abstract-fault`` moves ``wear_valid`` by 3 um in a copy of
it, which must fail. The routed check, the scan shift, the SRAM wrapper, the gate-known check, the
register file testbench, the spare group's DRC and the supply join also run their failing cases on
the level. The floorplan check, the pins, the spare-cell list, the read-back and the power
breakdown have no failing case in the level's sign-off. Theirs run at the other levels.

Checks of the netlist and layout
--------------------------------

The sign-off command checks the routed block. The project's own checks cover what it does not:

.. list-table::
   :header-rows: 1

   * - Target
     - Checks
   * - ``make scan-shift``
     - traces every scan chain of the routed netlist from its ``scan_in`` to its ``scan_out``, and
       shifts a marked pattern through all 24 chains in ``shift`` mode, which must arrive after
       exactly the traced length
   * - ``make four-state``
     - no control output (``stripe_credit``, ``wear_valid``, ``ring_out_valid``) is unknown after the
       reset pins fall
   * - ``make check-gate-idle``
     - both clock-gate enables are low in every blanking of a steady stream
   * - ``make check-floorplan``
     - utilization, macro rows, channels and orientation, pin sides, scan chains and routing layers
       of the placed design
   * - ``make check-routed``
     - skew and insertion of both trees, the slew at every pin of both trees, hold-buffer share of
       the cell area, and the load of the timing ECO (pins over 1.0 ns of transition, endpoints
       holding by less than 60 ps), which must be none for the 100 MHz grade
   * - ``make LEVEL=sylph_rpe_100 compare-abstract``
     - the grade's abstract against the base's: outline, signal pins and supply pins, shape by
       shape
   * - ``make check-eco``
     - cells that the ECO added or resized (at most 1,500) and how far start cells moved (at most
       10 um) against the routed base, and the routed check above with the ECO's constraints
   * - ``make sram-gate``
     - the grade's SRAM wrapper alone, with the kit's SRAM and clock-gate models: random accesses on
       both ports against a reference memory, in the functional mode, with ``scan_en`` alone and in
       scan mode. A port's macro clock must rise exactly once in a cycle whose select (``pN_en`` and
       not ``scan_mode``) or ``scan_en`` is high and never otherwise, read data must match and hold
       between reads, and no access may reach the macro in scan mode. ``+seed=N`` and ``+cycles=N``
       (default 20,000) set the run.
   * - ``make check-gate-known``
     - the grade's four-state run and its runs ``reset_core`` and ``reset_both +seed=5``, with
       checks bound into every ``rpe_clock_gate`` and every SRAM macro. From the first ``core_clk``
       edge after ``core_rst_n`` is released, no gate enable, gated clock or macro clock pin may be
       unknown at a rising edge, and no port 0 may be written from the third edge after the pin falls
       until the core leaves reset.
   * - ``make spare-cells``, ``make spare-cells-routed``
     - every spare group of the grade's placed or routed layout has the whole mix, every tie cell
       has a free site on both sides, and on the routed layout no repair removed or resized a spare
       cell
   * - ``make spares-drc``
     - one spare group placed alone in a small block, legalized and filled as the flow does, is
       clean in the kit's KLayout DRC deck

The scan shift, four-state, clock-gate, floorplan and routed checks also run for the 100 MHz grade
with ``LEVEL=sylph_rpe_100``, on its own netlist and layout, and their failing demonstrations run on
the base. The SRAM wrapper and gate-known checks belong to the grade and its metal revision, and the
spare-cell checks to those two and the compact derivative. Their failing demonstrations are these:
``make sram-gate-fault`` ties both gate enables of a copy of the wrapper high,
``make check-gate-known-fault`` removes the reset of the refiner's gate enable in one copy and
selects the profile buffers' port 0 during the reset in another (the testbench passes on both), and
``make spares-drc`` also places a group whose tie cell abuts an ``o21ai_0`` and an ``and3_1``, which
must break ``npc.2`` and fail the free-site count. Each has a target with the suffix ``-fault`` that
runs it on a damaged copy and expects it to fail, except the four-state and clock-gate checks, whose
failing runs are described above and in the run records. The floorplan check has a second one,
``make check-floorplan-chain-fault``, with a scan chain moved to end on a reset synchronizer's first
stage.
