Design review
=============

The plan was reviewed before design work against the requirements, by working concrete cases
through it: ordinary operation, limits and errors, and the budgets. A second review of the plan
added six cases (S1 to S6), and a review of the signed-off layout four more (L1 to L4). Each row gives the failing case, its severity, the change made or the
reason for none, and the test or run that covers it. Bench runs are named by their ``+test``
argument (Sylph-RPE verification, Bench runs).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - The search started 300 cycles after the last point and took 2,112 to 2,144 cycles, so the
       lanes and the refiner ran through the next blanking.
     - serious
     - Fill closes 190 cycles after the last point. A second window register makes the eight passes
       exactly 2,048 cycles. Both stages are clock-gated when idle.
     - gate-enable check (``make check-gate-idle``) on the workload, latency figure of
       ``+test=workload``
   * - R2
     - A ``wear_ready`` registered at its pin cannot sustain one word a cycle: words repeat, are lost
       or take every other cycle.
     - serious
     - ``wear_ready`` drives the output register's load enable directly.
     - ``+test=backpressure`` (random ``wear_ready``), ``+test=workload`` (one word a cycle)
   * - R3
     - A ring reset that ends between flits makes the node take a data flit for a header.
     - serious
     - Packets are separated by an idle slot, the node resynchronizes at an idle slot after its
       reset, and a short packet is discarded.
     - ``+test=reset_ring`` (a ring reset ending at each flit of a write, then an access in the
       first ring cycle), ``+test=ring_release`` (a header at each of the first six ring edges after
       the reset), ``+test=ring`` (malformed packets)
   * - R4
     - A read in flight when the ring resets never gets its promised error reply.
     - serious
     - A ring reset drops requests in flight with no reply, and the core side discards a pending
       reply. During a core reset the node answers with status reset.
     - ``+test=reset_core`` (a ring request in flight during a core reset), ``+test=reset_ring``
       (ring reset in mid-reply)
   * - R5
     - With column 2047 corrupted the next profile's columns were dropped and the latency reached
       6,951 cycles.
     - serious
     - Column 0 always closes an open profile and opens a new one. The close counts from the last
       accepted point, and a profile without column 2047 is flagged incomplete.
     - ``+test=edges`` (cases missing_2047, missing_0, duplicate)
   * - R6
     - A reset of one domain cleared the other side of a crossing FIFO while it was popping, so a table
       write could mix two entries.
     - serious
     - Each side is cleared by the other domain's reset through a synchronizer, on its own clock edge.
     - ``+test=reset_cdc`` (each reset in each cycle of a table write and read, then the table read
       back)
   * - R7
     - Four macros, three gaps and 100 um margins need 3,112 um against a 3,030 um core.
     - serious
     - Margins of 45 to 60 um at west and east, 100 um channels only at north and south.
     - floorplan script and the floorplan check in CI
   * - R8
     - A 300-cycle close let the tail of one profile overrun the skid FIFO of the next.
     - serious
     - The fill closes 190 cycles after the last accepted point and abandons unwritten targets.
     - ``+test=edges`` (case tail_overrun)
   * - R9
     - Repair to 1.5 ns leaves every net between 1.0 and 1.5 ns to the ECO, far beyond 1,500 cells.
     - serious
     - The base's repair and clock tree aim below 1.0 ns, signed off at 1.5 ns.
     - routed base report of nets over 1.0 ns and endpoints under 60 ps of hold
   * - R10
     - Credit budget taken from the clock pin leaves 2.5 ns for the tree.
     - not accepted
     - Port delays count from the mean clock arrival, so the insertion delay cancels.
     - sign-off slack and clock checks on ``stripe_*``
   * - R11
     - Eight initial credits sent back to back delay the first points' credits to 5 cycles.
     - minor
     - Point credits take priority, initial credits use free cycles.
     - ``+test=reset_core`` (points from the first initial credit, each credited within 3 cycles)
   * - R12
     - With ``n_valid`` of 0 the rotation divides by zero, and with 1 or 2 the matrix is singular.
     - minor
     - Below ``n_min`` (at least 3) search and refine are skipped and the nominal pose is sent with a
       flag. The solver has a pivot threshold.
     - ``+test=edges`` (case few_points: no bright point, one and two)
   * - R13
     - The tangent of a single segment carries 0.064 rad of rounding noise.
     - minor
     - The tangent is the chord from target k-1 to k+1.
     - resampler model test on a circle arc
   * - R14
     - Nodes every 64 columns made the last 64 columns and rows extrapolate.
     - minor
     - Coordinates are scaled by 31/2,048 so that 31 cells span the sensor.
     - ``+test=edges`` (case edges: columns 0 and 2047, row sweeps), mapper unit bench
   * - R15
     - A shared mux far from an SRAM overloads its 27.56 fF dout pin.
     - minor
     - Capture registers beside each macro, mux in the next stage.
     - sign-off electrical check on SRAM outputs
   * - R16
     - A 12 x 12 multiply and its accumulation in one stage take about 8.4 ns plus the adder.
     - minor
     - More than eight partial-product rows take two stages, accumulators have their own.
     - placed timing at ss_100C_1v60
   * - R17
     - LANES chosen by cell count reads as logic added to reach a size.
     - not accepted
     - The requirements name the lane count as the sizing parameter, and every lane widens the search.
     - first synthesis cell counts (run records)
   * - S1
     - A next profile that starts 1,000 cycles late delays the previous record to 5,488 cycles, and a
       profile that stops mid-line holds it indefinitely.
     - serious
     - The search hands its buffer to the refine exactly 2,250 cycles after it started, whatever the
       fill is doing.
     - ``+test=late`` (profile 1,000 cycles late, profile stopping mid-line)
   * - S2
     - Points dropped for column order returned no credit, so after a core reset at column 700 the
       link stalls for good.
     - serious
     - Every captured point returns one credit, accepted or dropped.
     - ``+test=reset_core`` (core reset at column 700)
   * - S3
     - An asynchronous reset assertion can reach an SRAM's address, select and write enable at
       different times and overwrite a table word.
     - serious
     - The core reset asserts on a clock edge for all core logic, so every SRAM pin changes on the
       same edge. Only the two port-valid registers clear asynchronously.
     - ``+test=reset_cdc`` (core reset in each cycle of a table write, then the table read back)
   * - S4
     - A short profile closing 500 cycles into a search rotated the unfinished search into the refine.
     - serious
     - A closed fill waits for the search, and the search is handed on only by its own 2,250-cycle
       timer.
     - ``+test=late`` (short profile closing 500 cycles into a search)
   * - S5
     - The target generator spends a cycle on every segment, also one without a target, and emits a
       target every two cycles, so the skid FIFO never drains while bright points arrive. Two jumps
       of 40 target spacings between adjacent columns, 500 columns apart, need 78 places against 64,
       and the profile is flagged overrun.
     - serious
     - The resampler counts the targets before each point at one point a cycle and queues only the
       segments that hold a target, 32 of them. The specification states the steepest profile that
       is never flagged overrun (Sylph-RPE specification, section Steep profiles) and the SPACING
       range of 25 to 64 for the rail.
     - model tests (two jumps, bursts at the limit and one cycle past it), resampler unit bench,
       ``+test=edges`` (cases two_jumps and fifo_limit)
   * - S6
     - A read is pushed into the request crossing FIFO, and the core reset falls before the core
       side answers. The node sees the reset two or three ring cycles later and clears both FIFOs,
       and the interface document does not say what the request gets.
     - serious
     - No change was needed: every such request gets exactly one reply, status reset or the complete
       reply. The interface document states it (Sylph-RPE interface, section Where requests meet).
     - ``+test=reset_request`` (core reset at each core cycle from the request's last flit to after
       the node sees it, reads and writes, both ring clock drifts)
   * - L1
     - Synthesis removed one dead bit of the angle CORDIC, and the register check's exception for it
       took the whole resampler out of that check.
     - minor
     - The dead bits are removed from the RTL and the exception is gone. Without it the check found
       1,107 resampler registers paired with the wrong array elements, because its reader of the
       RTL puts element 0 of a C-style array at the top bit. Those arrays are now declared with
       descending ranges, and the netlist is unchanged.
     - whole sign-off, register check (rtl)
   * - L2
     - ``scan_en`` was a case constant in both modes, so its buffer tree to about 14,600 scan-enable
       pins and the clock gates' SCE pins had no delay or transition check at sign-off.
     - serious
     - The ``shift`` mode times ``scan_en`` as a tester input on both clocks. The functional D paths
       are then timed at 40 ns as well (Sylph-RPE specification, section Clocks, resets and modes).
     - whole sign-off, slack and electrical checks in the ``shift`` mode
   * - L3
     - Mutant 1, the refiner's low-edge clamp of a target below the distance grid, survived because
       no case moves a target off the grid downwards.
     - minor
     - A second distance table, loaded over the ring with the engine stopped, puts targets of two
       sweeps past the grid's left and bottom edges.
     - ``+test=grid_low``, mutation check
   * - L4
     - The band between the distance banks stayed nearly empty, although the plan puts the refiner's
       pose multipliers there, in the densest wiring of the block.
     - minor
     - The refiner's cells are placed in a region between the banks, derived from its cell area and
       connections. Global-route overflow fell from 1,734 to 90 tracks.
     - run record "Refiner between the distance banks", worst paths by group in the run record
       "Closure of the layout review"

Speed grade at 100 MHz
----------------------

The plan's section for the 100 MHz grade ``sylph_rpe_100`` was reviewed once in the same way,
against the requirements, on ordinary operation, limits, mode changes and the budgets (G1 to G6).
The release record named below is the run record "Release 1.2".

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - Outside delays scaled with the period (stripe 6.5 ns, wear 4.5 ns) would take time from the
       neighbours. The stripe link's delay is mostly a route across the die and the east
       neighbour's is its own logic, and neither shortens with the block's clock. With the
       neighbours kept at their delays, ``wear_ready`` had 10 - 5.0 - 0.33 = 4.67 ns inside.
     - serious
     - The grade's budgets are the base's in ns, 7.222 ns for the stripe link and 5.0 ns for the
       wear stream, so the whole 1.111 ns comes out of the block. Synthesis at 10 ns met them with
       no change of placement or RTL.
     - whole sign-off of the grade, slack and constraint checks on ``stripe_*`` and ``wear_*``; the
       groups at 10 ns before and after (run records "Speed grade: first placement at 10 ns" and
       "Speed grade: closure at 10 ns")
   * - G2
     - A core reset minimum counted as 16 cycles is 160 ns at 10 ns, with no margin over the ring
       side's 160 ns.
     - serious
     - The minimum is a time, 178 ns, which is 18 cycles at 10 ns (Sylph-RPE specification, section
       Speed grade at 100 MHz). The testbench applies each reset for its minimum rounded up to whole
       cycles, 18 cycles (180 ns) at 10 ns and 17 cycles at 90 MHz, and its reset and crossing runs
       pass at that length.
     - ``+test=reset_core``, ``+test=reset_cdc`` (ring periods of 39.83 and 40.29 ns),
       ``+test=reset_both`` on the grade at 10 ns, in its whole sign-off
   * - G3
     - A longer line would push the latency towards its 4,750-cycle limit, and each refiner stage
       adds about 6 cycles.
     - minor
     - The grade is specified at the 2,250-cycle line only. Its RTL adds no stage to the base's,
       and the bench measures 4,439 cycles at 10 ns.
     - ``+test=workload`` (profile cycles and latency) and the gate-enable check on the grade
   * - G4
     - The SRAM read-data slack at 10 ns was estimated from the rising edge.
     - minor
     - The SRAM model launches ``dout`` from the falling edge, which moves by 0.556 ns. The groups
       table at 10 ns is computed from that edge and its SRAM rows are marked as estimates, because
       the macro has a typical view only.
     - groups at 10 ns (run record "Speed grade: first placement at 10 ns")
   * - G5
     - An ``ifdef`` or parameter added to release 1.1's RTL files would move line numbers that
       synthesis writes into names, so the base's netlist could change.
     - minor
     - Release 1.1's RTL files stay as they are. The grade's own RTL, since release 1.3, is in
       files that only its design file names and in patches that make applies to copies in its
       build folder.
     - release record: RTL hashes, synthesized netlists, DEF sections and GDS of the base and the
       ECO against release 1.1
   * - G6
     - The plan's power figure for the grade was the base's scaled by the clock, without saying so.
     - minor
     - The grade's power and IR drop come from its own workload run at 100 MHz.
     - whole sign-off of the grade, power and IR-drop checks

Power recovery and spare cells in the 100 MHz grade
---------------------------------------------------

The plan's section on power recovery and spare cells in the grade was reviewed once in the same
way (P1 to P6). The release record named below is the run record "Release 1.3".

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - Spare flip-flops with their clock tied off are unclocked registers to the sign-off's timing
       setup check, which has no allow list, so every level would fail by about 200 items. Spare
       flip-flops present at the scan swap would also become scan cells that the stitch cannot
       trace.
     - serious
     - The spare flip-flops take ``core_clk``, and the tree builder hangs them on the nearest leaf.
       D and reset are tied. They are added after global placement, after the scan swap and the
       stitch, so they stay plain and off the chains.
     - early sign-off of the grade in CI (constrained), the floorplan check's spare flip-flop
       item, the grade's whole sign-off in the release record
   * - P2
     - Gating put into the shared RTL and a rebuilt base and ECO would change the revisions in
       production.
     - serious
     - Every change is the grade's: its own RTL files and patches, clock-gate inference in its own
       synthesis settings, spare cells in its own layout settings. Only its limits carry the power
       goal.
     - release record: RTL hashes, netlists, DEF sections and GDS of the base and the ECO against
       release 1.2
   * - P3
     - The low ends of the first plan's savings sum to about 22 mW, short of the 26.2 mW needed.
     - minor
     - Both means are required, with about 19 mW from the SRAM ports and about 12.7 mW from the
       FIFO. On the workload, which spends 60% of its cycles loading tables, the breakdown estimates
       35.6 and 12.9 mW.
     - power breakdowns before and after (run records "Grade power: breakdown of release 1.2" and
       "Release 1.3"), the sign-off's power figure against the goal
   * - P4
     - The normal equation's accumulators load in every cycle of a pass and the search window shifts
       in every active cycle, so gating them saves only blanking, which the lane and refiner gates
       already stop.
     - minor
     - Both were dropped from the list. Release 1.2's accumulators hold in 84% of their gated
       cycles and have no enable, and the shifting window holds in 91% only because searches run in
       30% of the workload.
     - the breakdown's hold shares (run record "Grade power: breakdown of release 1.2")
   * - P5
     - Downsizing by slack would pick the drivers that repair raised to keep nets under 1.0 ns, and
       break that limit or the clock pins' slew aim.
     - minor
     - Gating met the goal, so nothing was downsized. A later downsize must keep the net under
       1.0 ns and the clock pins within their aim.
     - the sign-off's electrical check and the routed check's tree slew on the grade
   * - P6
     - The flow pads ``conb_1`` tie cells only when it legalizes, so spare groups fixed before global
       placement would repeat a poly-spacing error at every group.
     - minor
     - The groups are placed after global placement and legalized with the padding, so every tie
       cell keeps a free site on both sides. One group was checked by the kit's DRC deck before the
       grid was placed.
     - ``make spares-drc`` (one group clean, the fault breaks ``npc.2``), ``make spare-cells-routed``,
       the grade's sign-off DRC


Metal revision of the 100 MHz grade
-----------------------------------

The plan's section on the metal revision of the grade, ``sylph_rpe_100_meco``, was reviewed once in
the same way, against the requirements and the grade as released in release 1.3 (M1 to M7). The
release record named below is the run record "Release 1.4".

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - M1
     - Holding the error counters at 0xFFFF needs the AND of all 16 bits of each counter, about 10
       ``nand2_1`` and 5 ``nor2_1`` a counter, since synthesis never uses a tied AOI, OAI or
       multiplexer as a two-input gate. At two ``nand2_1`` a group the five counters need about 25
       groups. From the centre of the register ring's spare groups, 6 lie within 250 um and the 25th
       at 724 um. A 372 um branch adds about 70 fF to a counter flip-flop, whose ``sdfrtp_1``
       reaches 1.0 ns of transition at 77 fF, with no room for a buffer beside it.
     - serious
     - Each error counter holds at 0x8000, its bit 15 blocking its own event, which takes one or
       two cells a counter and about 15 to 30 cells in all. The patch is mapped by hand against
       each group's mix from the flip-flops' positions in the routed grade, with at least 20% of
       each cell type within reach left unused.
     - on the metal-only revision of release 1.5 (commit 1f36069): the spare-assignment table
       ``runs/sylph_rpe_100_meco-spares.csv`` with distances and loads (run record "Metal-only
       change: patch and spare budget") and its electrical check. On the new layout the hold at
       0x8000 is synthesized with the rest of the logic and no spare cell is used, and the level's
       whole sign-off (equivalence, electrical check) and ``make regs-bench`` cover it
   * - M2
     - The frozen check has one ``except`` list for every item, and a register's names include the
       nets that it drives. A spare NAND whose inputs leave its group's tie net changes that tie
       net's met1 wires, which no register pattern matches, so the layer comparison fails on about
       every rewired net. A pattern for an event net also exempts the register that drives it.
     - serious
     - Every new net takes one prefix, and the list names that prefix, the used groups' tie nets,
       the event and bit-15 nets by their exact names, the five counters' registers and the
       read-data register bits 0, 1 and 4, with no broader wildcard. The equivalence proof covers
       the exempted source registers (Sylph-RPE specification, section Metal revision of the 100
       MHz grade).
     - the sign-off's frozen check, with every ``except`` pattern matched, on the metal-only
       revision of release 1.5 (commit 1f36069). The row does not apply to the new layout, whose
       ``[frozen]`` table keeps only ports, pins, pin order and outline and has no ``except`` list
   * - M3
     - A used spare's pin gets its first connection through an ``L1M1_PR`` via, which carries a
       0.17 x 0.17 um li1 pad. The frozen check records a via on every layer that it spans, so
       freezing li1 fails on about every new net, and a shape-by-shape GDS comparison sees new li1
       shapes although the pad lies inside the pin and the li1 mask is the same.
     - serious
     - li1 is left out of the frozen layers. The masks are compared on the GDS as the XOR of each
       layer's merged, flattened region against the grade's, which must show li1 and every layer
       below mcon unchanged.
     - GDS mask comparison against the grade (``make masks``), seen to fail on a GDS with a changed
       base layer (``make masks-fault``), on the metal-only revision of release 1.5 (commit
       1f36069). The row does not apply to the new layout, which freezes no layer and needs a full
       mask set, and whose DRC and LVS the level's whole sign-off checks
   * - M4
     - The plan gave 70 fF for ``nand2_1`` at 1.0 ns of transition, where the Liberty at ss gives
       63 fF.
     - minor
     - The figure is corrected. The NAND's reach of about 250 um on met3 still holds.
     - the sign-off's electrical check on the metal-only revision of release 1.5 (commit 1f36069).
       The row does not apply to the new layout, which uses no spare cell
   * - M5
     - The plan left the spare flip-flops unused because of the clock tree, but they already hang
       on ``core_clk`` leaves, so using one would leave the tree as it is.
     - minor
     - The reasons are corrected: the spare flip-flops are off the scan chains and have their reset
       tied. The change needs no flip-flop.
     - the frozen check's clock-tree item on the metal-only revision of release 1.5 (commit
       1f36069). On the new layout, which uses no spare flip-flop and has a clock tree of its own,
       the scan-shift run on the level's netlist, the floorplan check's chain and spare flip-flop
       items and the routed check's tree slew cover it
   * - M6
     - Driving RING_ERR with the testbench's malformed-packet sequence costs about 152 ring cycles a
       packet, 398 ms for 65,536 packets. The sign-off runs each test on the netlists from several
       start states, with a time limit for each run.
     - minor
     - RING_ERR is driven with header-only packets, about 2.6 ms for 32,768.
     - the level's sign-off testbench runs on its netlist, inside the time limit
   * - M7
     - The plan compared the rebuilt grade with release 1.3's build, which a clean checkout does not
       hold, so ``make signoff`` there would fail on a missing file.
     - minor
     - Digests of release 1.3's grade netlist, DEF sections and GDS layers are committed with the
       script that writes them, and the rebuilt grade is compared with those before it becomes the
       start database.
     - ``make grade-start`` against the committed digests, seen to fail by
       ``make grade-start-fault``, and the release run from a fresh clone in the release record, on
       the metal-only revision of release 1.5 (commit 1f36069). The row does not apply to the new
       layout, which does not start from the grade's routed database. Its frozen check reads the
       grade that the same checkout builds, in the level's whole sign-off

Compact derivative
------------------

The plan's section on the compact derivative, ``sylph_rpe_compact``, was reviewed once in the same
way, by reading and arithmetic against the requirements and the released base (C1 to C7). In its
first form the section put the derivative in a 1.5:1 slot of 2,760 x 1,840 um, with the
calibration banks turned by 90 degrees in a west column. The run record named below is "Compact
derivative: floorplan trial".

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The SRAM's supply pins are vertical met4 bars at x = 2.23 and 5.63 um (VSS, VDD) and 677.47
       and 680.87 um (VDD, VSS), and only a met5 strap that crosses a bar reaches them. In a turned
       bank the bars run parallel to the block's met5 straps, which alternate 27.2 um apart, while
       the bars of one end are 3.4 um apart. No position within one 54.4 um period puts a strap of
       each net on a bar, so each turned bank has a supply open. Global route does not see it, and
       the unconnected-supply check, LVS and IR drop fail.
     - serious
     - No SRAM turns. The slot becomes 3,040 x 1,680 um, wide enough for the base's rows of four,
       and the level's floorplan check allows only R0, MX, MY and R180.
     - the floorplan check's ``turn/NAME`` items, seen to fail on ``u_cal_odd`` turned to R90
       (``make LEVEL=sylph_rpe_compact check-floorplan-turn-fault``), and the sign-off's supply,
       LVS and IR-drop checks on the level
   * - C2
     - In R90 ``u_cal_odd`` puts its port 0 address, clock and select 683 um from the stripe
       registers. Even a mirrored turn leaves only 266.6 um of a bank's 683.1 um east face on the
       band, so ``dout0[10]`` to ``dout0[31]`` (22 of 32 bits) open into a 43 um gap beside
       ``u_prof0`` or ``u_prof2``, where their capture registers would have to stand within the
       27.56 fF that a dout pin drives.
     - serious
     - With C1 no bank turns. The rows keep the base's order, and every macro faces the band with
       its stage's critical read port.
     - the floorplan check (``orientation/NAME``, row order, gaps), the far ports' paths in the run
       record
   * - C3
     - The requirements fix the base's outline at 45% starting utilization. The plan neither kept
       that figure for the base alone nor gave the derivative one, so the level's floorplan check
       had no utilization or keep-out figure to hold.
     - serious
     - The derivative's outline is its own target, and the base keeps its 45% and its slot. The
       floorplan check holds the die to 3,040 x 1,680 um, the placed utilization to 58% to 66%,
       and the keep-outs, SRAM orientations and positions, pin sides and order, routing layers and
       chains.
     - the floorplan check's outline and utilization items in CI (``make ci-compact``), with its
       failing cases ``check-floorplan-fault`` and ``check-floorplan-turn-fault``
   * - C4
     - A strap pitch of 27.2 um, "half the chip grid's 54.4 um", reads as straps of either net
       every 54.4 um at the chip, which would put the chip's VSS on the block's VDD.
     - minor
     - The straps alternate 27.2 um apart, so each net repeats at 54.4 um, the chip grid's pitch
       for one net. The integration notes give each net's pitch and offset (Sylph-RPE chip
       integration, section Supply of the compact derivative).
     - ``make LEVEL=sylph_rpe_compact supply-join`` at the new slot, and ``supply-join-fault`` with
       the block half a pitch off
   * - C5
     - The requirements share the IR-drop limit out between the levels of a hierarchy, and the
       plan kept the whole 3% for the block.
     - minor
     - No change to the limit. The block is flat and the chip's grid is outside this project, so
       the 3% stands for the block's own grid fed at its met5 straps, as in the base. The
       integration notes say that the chip's drop adds to it.
     - the sign-off's IR-drop check on the level, the integration notes (section IR drop of the
       compact derivative)
   * - C6
     - "About 2%" of spare cells can neither pass nor fail.
     - minor
     - The spare cells take 1.5% to 2.5% of the standard-cell area.
     - the level's spare-cell list (``make LEVEL=sylph_rpe_compact spare-cells``), holding 1.5% to
       2.5%
   * - C7
     - The tap area was scaled with the core, to about 0.055 mm2. Taps stand in the open rows,
       about 60,660 x 2.71 / 4.66 = 35,300 of them, about 0.045 mm2.
     - minor
     - The figure is corrected. The starting utilization stays about 62%.
     - ``make LEVEL=sylph_rpe_compact outline`` (34,645 taps, 62.09%), the floorplan check's
       utilization item
