Sylph-RPE specification
=======================

Sylph-RPE is the rail-profile engine of the track-inspection camera. It takes one laser-stripe
profile of 2,048 points and turns it into a fitted rail pose and 256 wear distances. A new profile
arrives every 25 us (40,000 profiles/s), and the engine keeps up with that rate indefinitely.

The engine is one flat sky130hd block, ``sylph_rpe``, clocked at 90 MHz. It holds 68,527 standard
cells after synthesis, 15,278 of them flip-flops, with LANES = 4, and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The Sylph-RPE partition hand-off sheet estimated
about 36,000 cells. The refiner's multipliers and the resampler's segment FIFO take most of the
difference, as the section Units explains. What is seen at its ports and
registers is specified in the interface document (Sylph-RPE interface), which you need to drive the
block. This document describes how the engine works inside, with its floorplan, clocks and budgets.
A faster grade of the same block, ``sylph_rpe_100`` at 100 MHz, its metal revision
``sylph_rpe_100_meco`` and a compact derivative for a smaller slot, ``sylph_rpe_compact``, are
described at the end.

Data flow
---------

A line is 2,048 stripe points, one per core cycle, followed by 202 cycles of blanking, so a line
lasts 2,250 cycles (11.111 ns x 2,250 = 25 us). Three stages work on three different profiles at
once, and three profile buffers pass between them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Units
     - Works on
     - Duration
   * - Fill
     - stripe receiver, calibration mapper, resampler
     - profile n+2, as it streams in
     - closes 190 cycles after the last accepted point, or at the next column 0
   * - Search
     - correlation search
     - profile n+1
     - 2,048 cycles and a short drain, handed on exactly 2,250 cycles after it starts
   * - Refine
     - Gauss-Newton refiner, wear output
     - profile n
     - at most 2,048 cycles with ``wear_ready`` high, record included

Each of the three buffers is free, filling, filled (waiting for the search), being searched or being
refined. A column 0 takes a free buffer. A closed fill waits for the search and starts it in the first
cycle that the search is free. A search passes its buffer to the refine exactly 2,250 cycles after it
started, or later if the refine still holds its buffer. The search is therefore never cut short by a
new profile, and a late profile never delays the record of an earlier one. The refine frees its
buffer once the record's last word has been taken at the wear port.

With continuous streaming the fill closes 190 cycles after column 2047, which is 13 cycles before
the next column 0 and exactly 2,250 cycles after the previous search started. The search and the
refine then run through the next line's active columns and stop 2,048 cycles later, so their clock
gates are off in every blanking interval.

Latency
~~~~~~~

A profile that ends at column 2,047 at its place on the line, as every profile from a front end that
sends every column does, has its last wear word taken at most 190 + 2,250 + 2,048 = 4,488 cycles
after its last stripe point while ``wear_ready`` stays high. The requirement is 4,750 cycles, which
leaves 262 cycles of margin. A profile that ends early (a missing tail or an early column 0) closes
while the search still works on the profile before it, and it waits for the search, up to 2,250
cycles more (Buffer control, section Latency).

Stage times do not depend on the data, except that a few-points record runs no pass. Its last word
is taken 262 cycles after the handoff to the refine, against 2,000 for a fitted record, so it leaves
1,738 cycles earlier.

Overload
~~~~~~~~

A profile is lost only when a column 0 finds no free buffer. That happens when the refine is held by
``wear_ready`` or when profiles arrive faster than one per 2,250 cycles. A profile that is waiting,
filled, for the search is then discarded in favour of the new one, because its record could no longer
meet the latency. With no such profile the new one is dropped whole. Both cases count in the DROPPED
register, every point still returns its credit, and the profile sequence numbers in the records show
the gap.

Steep profiles
~~~~~~~~~~~~~~

The resampler writes one target every two cycles, so it keeps up with a profile of half a target a
column, and a FIFO of 32 segments that hold targets absorbs bursts above that rate. A profile whose
every W consecutive columns hold at most (W + 31) / 2 targets is never flagged overrun. The exact
condition, which also admits single jumps between adjacent columns, is given in the resampler's
unit document (Resampler, section Profile limit). SPACING must lie between 25 and 64 for the rail,
so that 256 targets cover its visible profile and its gauge corner keeps at least 16 targets. At
SPACING 25 the test rail leaves room in that condition for a jump of 64 spacings (25 mm) anywhere on
its profile, which is as large as any jump that the close still writes whole at a profile's end.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Modules
     - Job
     - Cells after synthesis
   * - Stripe receiver
     - ``rpe_stripe_rx``
     - port registers, credit return, column order check, profile boundaries
     - 216
   * - Calibration mapper
     - ``rpe_cal_mapper``
     - cell index and fraction, four node reads, bilinear y and z
     - 4,643
   * - Resampler
     - ``rpe_resampler``
     - segment length, arc length, interpolation, chord angle, curvature, buffer writes
     - 25,330
   * - Buffer control
     - ``rpe_buffer_ctrl``
     - buffer ownership, search and refine scheduling, drop decision
     - 702
   * - Correlation search
     - ``rpe_corr_search``, ``rpe_corr_lane`` x LANES
     - signature window, lanes, best offset, mean angle difference
     - 4,353
   * - Gauss-Newton refiner
     - ``rpe_gn_refiner``, ``rpe_gn_solver``
     - pose transform, distance-grid lookup, normal equation, 3x3 solve, final pass
     - 24,285
   * - Wear output
     - ``rpe_wear_tx``
     - output register and valid/ready port
     - 206
   * - Register ring
     - ``rpe_ring_node``, ``rpe_ring_cdc``, ``rpe_regs``
     - ring packets, clock-domain crossing, registers and table access
     - 7,387

The counts come from ``make unit-cells`` on the synthesized netlist. A register belongs to the unit
that its name gives, and a logic cell to the unit whose registers alone it feeds. The rest of the
68,527 standard cells are the SRAM wrappers' read capture (989), the profile-buffer read selection
at the top (202), logic that feeds several units (182) or only ports (24), and the clock gates and
reset synchronizers (8). The resampler and the refiner are each about twice the first estimate. The
resampler keeps every point's coordinates in its length pipeline and holds a 32-segment FIFO of
start point, end point, length and offset, and the refiner needs about 24 multipliers working on one
target a cycle to finish five iterations and its final pass inside the 2,048-cycle slot.

SRAMs, clock gates and synchronizers stand behind the wrappers ``rpe_sram_512x32``,
``rpe_clock_gate``, ``rpe_sync`` and ``rpe_reset_sync``. The parameter ``LANES`` sets the number of
correlation lanes and with it the search window of 8 x LANES offsets. The requirements accept 4 to
12 lanes. The value is chosen from the first synthesis so that the block comes nearest 36,000 cells,
and every lane widens the search window. The first synthesis with 8 lanes gave 69,957 cells at the
slow corner, with about 750 cells a lane, so the block is far above the estimate at any lane count
and ``LANES`` is 4, the smallest accepted value. The search window is then 32 offsets wide.

Each unit has a section of its own in ``doc/units``, which gives its arithmetic and its cycle
behaviour exactly as the reference model computes them:

* Stripe receiver
* Calibration mapper
* Resampler
* Buffer control
* Correlation search
* Gauss-Newton refiner
* Wear output
* Register ring
* Integration (structure, read latencies, resets)
* Engine model and test cases

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
     - Port 0 (read/write)
     - Port 1 (read)
   * - ``u_cal_even``, ``u_cal_odd``
     - calibration nodes {y, z} by node-row parity
     - mapper column cx, table access
     - mapper column cx+1
   * - ``u_prof0`` to ``u_prof2``
     - words 0-255 target points {y, z}, words 256-511 {angle, curvature, flags}
     - resampler writes
     - search or refiner reads
   * - ``u_sig``
     - 512 design samples {angle, curvature}
     - table access
     - search reads
   * - ``u_dist_even``, ``u_dist_odd``
     - distance grid {distance, gy, gz} by node-row parity
     - refiner column cx, table access
     - refiner column cx+1

A bilinear lookup needs two node rows, and adjacent rows always lie in different banks. Each bank
reads column cx on port 0 and cx+1 on port 1, so all four nodes arrive in the same cycle.

The macro takes its address on the rising edge and drives read data after the falling edge, about
6.1 ns into the cycle at the slow corner with the 10% derate that applies to its typical-only timing
view. A dout pin can drive only 27.56 fF. Every SRAM output therefore goes to a capture register
placed beside the macro inside ``rpe_sram_512x32``, and the profile buffers' select mux follows in the
next stage. A unit sees calibration, signature and distance data two cycles after it presents the
address, and profile-buffer data three cycles after.

Tables are written and read over the ring only while the engine is stopped. Their contents survive
every reset.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Drives
   * - ``core_clk``
     - 11.111 ns (90 MHz = 40,000 x 2,250)
     - datapath, SRAMs, registers, core side of the ring crossing
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - ring node and the ring side of both crossing FIFOs

The ``func`` mode runs both clocks at these periods with ``scan_mode`` and ``scan_en`` held low.
The ``shift`` mode runs both clock ports at 40 ns with ``scan_mode`` held high. Setup uncertainty is
0.33 ns in every mode. Hold uncertainty is 0.04 ns in the base revision and 0.06 ns after the timing
ECO.

In the ``shift`` mode ``scan_en`` is timed as a tester input on both clocks, with the tester's budget
of half the period, and is not held constant. Its buffer tree reaches every scan flop and the SCE pins
of both clock gates, and only a timed input gives that tree a delay and a transition check at
sign-off. Because ``scan_en`` can then take either value, the functional D inputs are timed in this
mode as well, at the 40 ns period. They close with a wide margin, since the same paths meet
11.111 ns in the ``func`` mode.

Clock gates ``u_cg_lanes`` and ``u_cg_refiner`` (``sky130_fd_sc_hd__sdlclkp_4``) stop the correlation
lanes and the refiner's datapath whenever their stage is idle. ``scan_en`` opens both through the
cells' SCE pin.

Both reset inputs assert asynchronously at the pin. The core reset reaches the core logic through
``rpe_reset_sync`` with its assertion taken on a ``core_clk`` edge as well as its release. An
asynchronous clear could otherwise reach the address, select and write enable registers of an SRAM at
slightly different times inside the macro's setup window and overwrite a stored table word, which no
reset is allowed to change. Only the ``stripe_credit`` and ``wear_valid`` port registers clear at once,
so that neither port offers a transfer while the logic behind it is in reset. The ring reset asserts
asynchronously. What each reset does alone, and each reset's minimum length, are given in the
interface document.

Scan
~~~~

The block has full scan with one clock domain per chain and at most 1,000 flops a chain. Twenty-two
chains are planned on ``core_clk`` and two on ``ring_clk``, whose domain holds about 1,300 flops
in the ring node's packet buffers. The first synthesis gave about 19,100 registers, so the core
chains average about 800 flops. ``scan_mode`` bypasses the reset
synchronizers and holds every SRAM deselected. No chain ends on the first stage of a synchronizer.
The scan flops are swapped in after the floorplan and stitched by location after a first global
placement.

Floorplan
---------

The core is a 1.5:1 rectangle. Its area is set so that the floorplan netlist (standard cells with
scan, taps and the eight macros) fills 45% of it. The plan's first estimate, with about 0.47 mm2 of
standard cells and taps beside the macros' 2.276 mm2, was 6.1 mm2 or 3.03 x 2.02 mm. The outline was
fixed at RTL freeze from the frozen netlist's measured areas (``make outline``, on the netlist after
the scan swap):

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Area
   * - Standard cells with scan flops
     - 67,035
     - 0.765 mm2
   * - Tap cells
     - 60,660
     - 0.076 mm2
   * - SRAMs, 683.1 x 416.54 um each
     - 8
     - 2.276 mm2
   * - Floorplan netlist
     -
     - 3.117 mm2

At 45% the core needs 3.117 / 0.45 = 6.927 mm2, which is 3,223.5 x 2,149.0 um at 1.5:1. The tap count
grows with the rows, so the outline was sized once more with the taps of the new core. The settings
ask for 3,227 x 2,152 um, which the rows and sites round to a core of 3,226.4 x 2,148.8 um
(44.96%). With a 10 um margin the die is 3,247 x 2,172 um.

.. code-block:: text

    north  [ cal_even ] [  prof0   ] [  prof1   ] [ dist_even ]
    west   stripe regs, mapper | segment FIFO, resampler | buffer ctrl, lanes | refiner | wear regs  east
    south  [ cal_odd  ] [  prof2   ] [   sig    ] [ dist_odd  ]
           ring node, scan and clock pins in the south channel

The macros stand in a north row and a south row of four. The plan's 60 um gaps would leave 157 um
at the west and east edges of the frozen core, so the gaps take up the extra width instead. Four
macros and three 127.5 um gaps take 4 x 683.1 + 3 x 127.5 = 3,115 um of the 3,226 um width, which
leaves 55.7 um at the west and east edges. The rows stand about 104 um in from the north and south core edges, which leaves
a band of about 2,149 - 2 x (416.5 + 104) = 1,108 um between them for the logic. The logic runs west
to east in that band and follows the data flow. Each macro faces the band with the port that carries
its stage's critical read: port 1 for the profile buffers, port 0 for the calibration and distance
banks. The refiner's pose multipliers sit between ``u_dist_even`` and ``u_dist_odd``, which is the
densest wiring in the block. The placement puts the refiner's cells in a region that spans the band
between the two banks, sized from the refiner's cell area at the block's density of 0.45 and centred
on the pins that the refiner connects to, as far as the band allows. The run record "Refiner between
the distance banks" derives the region and compares it with the placement that it replaced.

The stripe link's pins stand on the west edge at the band, the wear stream's on the east edge at the
band, and every other pin on the south edge. Signals route on met1 to met4. Met5 carries the chip's
power grid.

Spare cells of the 100 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 100 MHz grade's layout holds spare-cell groups for a metal-only change after its base layers are
released. Each group holds the same 17 cells, tied through its own tie cell with every output open:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - ``conb_1`` tie cell, LO to every input and HI to the flip-flops' reset
     - 1
   * - ``nand2_1``, ``nor2_1``, ``inv_2``
     - 2 each
   * - ``and2_1``, ``or2_1``, ``xor2_1``, ``a21oi_1``, ``o21ai_1``, ``mux2_1``
     - 1 each
   * - ``buf_2``, ``buf_8``
     - 1 each
   * - ``dfrtp_1`` flip-flops, D low, reset high, clock on ``core_clk``
     - 2

The groups stand on a lattice of 200 um over the standard-cell rows, and of 100 um where the
refiner, the resampler or the register ring holds 90 or more registers in a lattice cell, about
three times the block's mean. No group stands on an SRAM or its halo, or within 40 um of an SRAM's
read data pins, whose free sites hold and transition repair use. A group that meets one of these
moves up to 20 um or is dropped. The groups are named ``spare_ROW_COLUMN`` after their lattice
point, and ``make LEVEL=sylph_rpe_100 spare-cells-routed`` lists each group with its position in
``runs/sylph_rpe_100-spare-cells.csv``. In release 1.3 the lattice gives 139 groups, 104 on the
200 um lattice and 35 in the denser regions, with 2,363 cells in 2.1% of the standard-cell area. The
run record "Spare cells" gives the picture.

The groups are added after the timing-driven global placement, so the flip-flops are never scan
cells and stay off the chains, and detailed placement legalizes them with the padding that keeps a
free site on both sides of each tie cell. The logic cells are ``dont_touch``, so repair neither
uses nor removes them. The flip-flops are not, because the tree builder must hang them on the nearest
``core_clk`` leaf, and a clocked flip-flop is what the sign-off's timing checks expect.

Power
-----

Met1 rails and met4 vertical straps form the block's grid. Met5 carries horizontal supply straps on
the chip grid's pitch, which are the block's supply pins and cross the SRAMs' met4 supply pins. The
static IR drop must stay within 3% of each rail. The estimate is 48 mW for the SRAMs (6 mW each) and
about 35 mW for the logic and clock tree.

Timing budgets
--------------

At the slow corner (ss, 1.60 V, 100 C) a register-to-register stage has 11.111 - 0.33 = 10.78 ns before
setup, clock-to-output and the 5% derate, about 9.5 ns of logic and wire. A sky130hd full adder takes
about 1.2 ns there, so a multiplier with more than eight partial-product rows takes two stages, and
an accumulator has a stage of its own.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Left inside the block
   * - West stripe link, in and credit out
     - 65% of the period, 7.222 ns
     - 11.111 - 7.222 - 0.33 = 3.56 ns before setup, so the port registers sit at the west pins
   * - East wear stream
     - 5.0 ns each way
     - 5.78 ns, enough for ``wear_ready`` to reach the output register's load enable
   * - South ring
     - 20 ns each way on ``ring_clk``
     - 19.67 ns
   * - Every port in ``shift``
     - 20 ns
     - 19.67 ns

The block is flat, with no hardened partition inside, so the sign-off timing of the routed layout
is already flat timing across the whole design. Port delays count from the mean clock arrival at the block's registers, so the tree's insertion delay
cancels and only each port register's offset from the mean counts. Every port path starts or ends at a
register at its pin, except ``wear_ready``. A registered ready cannot sustain one word a cycle on a
valid/ready port, so ``wear_ready`` drives the output register's load enable directly.

ECO readiness
-------------

The timing ECO raises hold uncertainty to 0.06 ns and lowers the maximum transition to 1.0 ns, with
SRAMs, pins, power grid and clock tree frozen, at most 1,500 cells added or resized and no cell moved
more than 10 um. The base is signed off at 1.5 ns and 0.04 ns, but its electrical repair and its clock
tree aim below 1.0 ns, because a clock net cannot be mended once the tree is frozen. Each routed base
reports how many nets exceed 1.0 ns and how many endpoints hold by less than 0.06 ns.

The ECO is a script on the routed base database (``make eco``), so the base's RTL, constraints and
layout scripts stay as they are and ``make`` rebuilds the base first. Its constraints source the
base's of each mode and add the two new targets. The script keeps the clock tree from repair and
locks every start cell, mends transition with 8% of the limit in hand and hold with 15 ps in hand,
places only the new cells, and routes again only the nets whose pins changed. ``make check-eco`` holds
the result to 1,500 cells and 10 um of movement, and ``runs/eco-cells.csv`` lists every cell that the
ECO touched with its figures before and after. The ECO revision has its own sign-off configuration
with the same locked limits, 60 ps of hold uncertainty and a ``[frozen]`` table against the base.

Speed grade at 100 MHz
----------------------

The 100 MHz grade ``sylph_rpe_100`` is the same block with a faster core clock, for cameras with a
faster line rate. It has the base's function, die, pin table, met5 straps and supply pins, so its
abstract equals the base's and the chip can take either grade in the same slot without a floorplan
change. Its constraints, its layout and its views differ, and since release 1.3 it has clock gates
and spare cells of its own (section Power recovery and spare cells in the 100 MHz grade). Release
1.4 adds a metal revision of the grade with a change in its error counters (section Metal revision
of the 100 MHz grade). The line stays at 2,250 cycles, and the grade is specified at that line only,
because the testbench and the latency figure are for that line.

.. list-table::
   :header-rows: 1

   * - Item
     - 100 MHz grade
     - 90 MHz base
   * - ``core_clk`` in the ``func`` mode
     - 10.0 ns
     - 11.111 ns
   * - Profiles a second at 2,250 cycles a line
     - 44,444
     - 40,000
   * - Hold uncertainty at ss and ff
     - 0.06 ns
     - 0.04 ns (0.06 ns after the timing ECO)
   * - Maximum transition
     - 1.0 ns
     - 1.5 ns (1.0 ns after the timing ECO)
   * - Core reset minimum
     - 178 ns, 18 cycles
     - 178 ns, 17 cycles
   * - Power on the workload
     - 122.7 mW (172.2 mW in release 1.2)
     - 159.3 mW

``ring_clk``, the ``shift`` mode, the setup uncertainty, the latency limit, the IR-drop limit and
the cell ceiling are the base's. The grade meets the timing ECO's hold and transition targets in its
own closure, since it will be qualified as the ECO revision was.

The outside delays are the base's in ns: 7.222 ns for the stripe link and 5.0 ns for the wear
stream, each way. The stripe link's delay is mostly a route across the die and the east
neighbour's is its own logic, and neither shortens with the block's clock, so the whole 1.111 ns
comes out of the block. Inside, the stripe link keeps 10.0 - 7.222 - 0.33 = 2.45 ns before setup
and ``wear_ready`` keeps 4.67 ns. The port registers stay within 300 ps of the mean clock arrival.

The core reset minimum is a time because the ring side sets it (section Clocks, resets and modes):
three ``ring_clk`` edges to see the reset and one more to clear, 160 ns, which the minimum covers
with margin at either core period. In cycles it is rounded up, to 17 cycles of 11.111 ns and 18 of
10 ns (Sylph-RPE interface, section Resets).

Synthesis at 10 ns meets the grade with the base's floorplan and placement settings, so the grade
adds no register stage and keeps the base's latency. The run records "Speed grade: first
placement at 10 ns" and "Speed grade: closure at 10 ns" give the margins by group. The power is that
of the grade's own workload run at 100 MHz in its sign-off. It rises with the clock, and the SRAMs'
share is counted at 6 mW each as in the base.

Power recovery and spare cells in the 100 MHz grade
---------------------------------------------------

Release 1.3 lowers the grade's power on the workload to at most 146 mW, 15% below release 1.2's
172.2 mW, and adds spare cells before its base layers are released. Function, throughput, latency,
die, pins, straps and every timing target stay as in release 1.2. Every change below belongs to
the grade alone.

The run record "Grade power: breakdown of release 1.2" shows where the power went. Each SRAM clock
pin takes 13.81 pJ on every edge, selected or not, which is 2.76 mW a port at 100 MHz and 44.2 mW for
the 16 ports. The resampler's segment FIFO holds 3,232 flip-flops that are written once in 32
segments but clocked in every cycle, 12.9 mW. The specification's 6 mW for each SRAM (48 mW) is
counted on top and does not change.

Clock gates of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's design file names its own versions of two files, and make applies two patches to copies
of shared files in the grade's build folder:

.. list-table::
   :header-rows: 1

   * - File
     - Change
   * - ``rtl/grade/rpe_sram_512x32.sv``
     - an ``rpe_clock_gate`` for each macro port, enabled by the port's select (``pN_en`` and not
       ``scan_mode``), with ``scan_en`` on the gate's test enable
   * - ``rtl/grade/rpe_resampler_fifo.sv``
     - an ``rpe_clock_gate`` for each of the 32 entries, enabled by a push to that entry
   * - ``rtl/grade/rpe_resampler.patch``, ``rtl/grade/sylph_rpe.patch``
     - ``scan_en`` passed to the FIFO and to the eight SRAM wrappers

A port's clock now passes only in a cycle that reads or writes it, so its select and its clock agree.
The gate passes whole cycles. The macro still drives read data after the falling edge of the read
cycle, and that data now holds until the port's next access, where the ungated macro drove it unknown
one edge later. The capture registers beside the macro load only in the cycle after a read, as
before, so nothing changes at the block's pins or in any cycle count.

Synthesis of the grade also infers gates, with the same cell, on banks of 8 bits or more that load
under one enable. The port registers of the stripe receiver, the wear output and the ring node and
the ring crossing are left out, so that the port registers keep the free clock. Synthesis ties the
test enable of an inferred gate low, and the scan swap joins it to ``scan_en``.

Every enable must be known from the first clock edge after a reset, and no SRAM may be written while
the core is in reset. ``make check-gate-known`` holds the grade to both in four states. In the
``shift`` mode ``scan_en`` opens every gate and ``scan_mode`` keeps every SRAM port deselected.

Banks that load in every active cycle, such as the normal equation's accumulators and the search
window, gain nothing behind a gate and are not gated by hand. Synthesis gated the SRAM capture
registers and the lanes' sums. It did not gate the register file, the search's best-offset registers
or the wear record's header, about 2 mW of clock-pin power, which the goal does not need.

.. list-table::
   :header-rows: 1

   * - Power on the workload at 100 MHz
     - Release 1.2
     - Release 1.3
   * - SRAM clock pins, from the macro's Liberty
     - 44.5 mW
     - 8.8 mW
   * - Flip-flops
     - 47.4 mW
     - 34.2 mW
   * - Clock tree and gates
     - 24.7 mW
     - 24.5 mW
   * - Combinational logic
     - 7.5 mW
     - 7.2 mW
   * - SRAMs as the specification counts them
     - 48.0 mW
     - 48.0 mW
   * - Total
     - 172.2 mW
     - 122.7 mW

The figures are the whole sign-offs of the grade in releases 1.2 and 1.3. The run records "Grade
power: breakdown of release 1.2" and "Release 1.3" split them by unit and SRAM port.

The grade also holds spare-cell groups for a metal-only change after its base layers are released.
Their mix and positions are in section Floorplan.

Metal revision of the 100 MHz grade
-----------------------------------

Release 1.4 adds to the 100 MHz grade a change of function that the chip's software needs. The
change is a level of its own, ``sylph_rpe_100_meco``, which the chip takes in the grade's slot. It
is laid out anew from its own RTL with the grade's stages, layout settings
(``flow/sylph_rpe_100.tcl``), pin table, power grid and constraints, in its own build folder
``build/sylph_rpe_100_meco`` (``make metal``).

The grade's RTL and scripts stay as they are. The RTL change and the testbench change are patches
in ``eco/`` that make applies to copies in the level's build folder, and the level's design file
names those copies. The level has its own sign-off configuration, which includes the grade's locked
limits unchanged and adds a ``[frozen]`` table and the level's own targets.

Up to release 1.5 (commit 1f36069) the revision was a metal-only change on 15 of the grade's spare
cells, made on the grade's routed database. Its scripts stay in ``eco/`` and run at that commit
(run records "Metal-only change: patch and spare budget" and "Metal-only change: routing and
sign-off").

Change of function
~~~~~~~~~~~~~~~~~~

The five error counters (DROPPED, ORDER_ERR, INCOMPLETE, OVERRUN and RING_ERR) count to 32,768
(0x8000) and hold there until a core reset, because each counter's bit 15 blocks its own event.
PROFILES and RECORDS still wrap, because software takes their differences. STATUS bit 4 (count
full) reads 1 while any of the five holds 0x8000. ID reads 0x52504502, and its low byte gives the
revision. Everything else is as in the grade, including the resets, the ring protocol, the order
of a read against an event in the same cycle, the throughput and the latency. The interface
document gives the register behaviour and every case in which events meet on a counter (Sylph-RPE
interface, section Metal revision of the 100 MHz grade).

A wrapped error counter can read low after a burst and hide a fault, while a count that holds at
0x8000 reads as 32,768 or more. Holding at 0xFFFF was rejected for the metal-only change, because
the AND of all 16 bits of each counter did not fit the spare cells within reach (Design review,
section Metal revision of the 100 MHz grade, row M1). The revision keeps the hold at 0x8000,
because software that reads ID 0x52504502 expects it.

Change in the register file
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/rpe_regs.patch`` and ``eco/rpe_pkg.patch`` change the register file and the package only.
The counters are plain 16-bit incrementers without an enable. The patch gates each error
counter's event with the inverse of its own bit 15, so a counter that reaches 0x8000 takes no
further event. STATUS bit 4 reads the OR of the five bits 15, and ID changes in its read-data bits
0 and 1. A core reset clears the counters and with them count full. Synthesis maps the change with
the rest of the grade's logic.

Layout
~~~~~~

1. The patched RTL is synthesized with the grade's synthesis settings.
2. The level is placed by the grade's stages and settings, with the base's pin table
   (``flow/pins.csv``) and the grade's power grid, and its placed netlist is proved equivalent to
   the patched RTL. The early sign-off and the floorplan check run on the placed layout.
3. Spare-cell groups of its own are added by the grade's method after global placement (section
   Floorplan, Spare cells of the 100 MHz grade).
   ``make LEVEL=sylph_rpe_100_meco spare-cells-routed`` lists them in
   ``runs/sylph_rpe_100_meco-spare-cells.csv``.
4. The clock trees are built, the level is routed and mended on the routed layout as the grade
   is, and its hand-off views (GDS, LEF, Liberty, netlist, SPEF and standalone SDC) are written. The routed check, the pictures and the spare-cell
   check on the routed layout follow.

Every mask layer of the level differs from release 1.5's, because the level has a netlist and
layout of its own. A wafer run of the revision needs a full mask set, as the grade's does.

CI does not place the level. It runs the level's testbench, its register file testbench, the
register file's mutants and the early sign-off on the synthesized netlist.

Frozen check
~~~~~~~~~~~~

The ``[frozen]`` table takes the grade's routed DEF as its start and keeps only ports, pins, pin
order and outline, so that the revision fits the grade's slot and abstract. Cells, nets, clock
tree and every routing layer are the revision's own and are not compared with the grade.

Verification
~~~~~~~~~~~~

The top-level testbench, with its change as a patch in ``eco/``, runs on the patched RTL and on the
level's netlist. It shows ORDER_ERR and RING_ERR reaching 0x8000 and holding under further events,
STATUS bit 4 rising with the first of them, and the new ID. RING_ERR is driven with header-only
request packets, a header and an idle slot each, so 32,768 of them take about 2.6 ms and a run on
the netlist stays inside the sign-off's time limit for one run. The register file's own testbench
drives each event input directly on the patched RTL. It shows all five error counters holding at
0x8000, PROFILES and RECORDS wrapping, an event in the cycle that reaches 0x8000, and a core reset
in mid-count. The mutants of the changed module run against both testbenches.

The sign-off's equivalence proof holds the database to the patched RTL, and its frozen check holds
the ports, pins, pin order and outline to the grade's routed layout. ``make signoff-meco`` runs the
project's own checks on the level as on the grade: the routed check, the scan shift through every
chain of the level's netlist, every testbench run in the simulator, the four-state and clock-gate
checks, the SRAM wrapper's testbench, the register file testbench, the floorplan check, the spare
cells on the routed layout and the DRC of one group, the pins against the pin table, the abstract
against the grade's (``make LEVEL=sylph_rpe_100_meco compare-abstract``), the supply join, the
read-back of the views and the power breakdown. The routed check, the scan shift, the SRAM wrapper,
the gate-known check, the register file testbench, the spare group's DRC, the abstract comparison
and the supply join are each seen to fail once on a bad input in the same run.

Targets of the metal revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level keeps the grade's locked limits unchanged and adds targets of its own.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Set by
   * - Setup at ss, 1.60 V, 100 C, every mode
     - met at 10.0 ns with 0.33 ns of uncertainty
     - grade's limits
   * - Hold at ss and at ff, 1.95 V, -40 C
     - met with 60 ps of uncertainty
     - grade's limits
   * - Maximum transition
     - 1.0 ns
     - grade's limits
   * - Port budgets
     - the grade's in ns: 7.222 ns for the stripe link, 5.0 ns for the wear stream, 20 ns for the
       ring and for every port in ``shift``
     - grade's limits
   * - Static IR drop
     - within 3% of each rail
     - grade's limits
   * - Signal routing
     - met1 to met4
     - grade's limits
   * - Standard cells
     - at most 72,000
     - grade's limits
   * - Power on the workload
     - at most 146 mW
     - grade's limits
   * - Throughput
     - at least 44,000 profiles/s, at 2,250 cycles a profile
     - grade's limits
   * - Latency, last stripe point to last wear word
     - at most 4,750 cycles
     - grade's limits
   * - Die
     - the grade's, 3,247 x 2,172 um
     - grade's limits
   * - Frozen against the grade's routed layout
     - ports, pins, pin order and outline kept
     - level's own
   * - Floorplan and scan
     - the grade's settings, as the floorplan check holds them
     - level's own, floorplan check
   * - Hold buffers
     - under 8% of cell area
     - level's own
   * - Port registers
     - within 300 ps of their clock's mean arrival
     - level's own
   * - Spare cells
     - the grade's groups and lattice, every tie cell with a free site on both sides, none removed
       or resized by repair
     - level's own
   * - Abstract
     - equal to the grade's
     - level's own
   * - Supply join
     - every strap joined at both edges in a chip floorplan at the grade's slot
     - level's own
   * - Hand-off views
     - read back within 10 ps of the sign-off
     - level's own

Compact derivative
------------------

A lower-cost version of the camera chip gives the engine a slot of 3,040 x 1,680 um
(5,107,200 um2), which is 72% of the base's die of 3,247 x 2,172 um. Release 1.5 fills it with a
level of its own, ``sylph_rpe_compact``. It is synthesized from the base's RTL files, unchanged and
with LANES = 4, so it has the base's function, ports, clocks and cycle counts at 90 MHz, and the
base's testbench runs on it unchanged. It meets the qualification's 60 ps of hold uncertainty and
1.0 ns of maximum transition in its own layout and has no timing ECO. Like any new tape-out it
carries spare cells from the start.

The derivative has its own design file, constraints, layout settings, pin table, build folder,
views and run records, and its outline is a target of its own. The base keeps its slot and its 45%
starting utilization.

Outline of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The core keeps the base's 10 um margin, so the settings ask for 3,020 x 1,660 um. The floorplan
rounds this to 609 rows of 6,564 ``unithd`` sites, a core of 3,019.4 x 1,656.5 um from
(10.12, 10.88) um (floorplan log of the level). ``make LEVEL=sylph_rpe_compact outline`` measures
the floorplan netlist after the scan swap:

.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Area
   * - Standard cells with scan flops
     - 68,527
     - 786,073 um2
   * - Tap cells
     - 34,645
     - 43,348 um2
   * - SRAMs
     - 8
     - 2,276,308 um2
   * - Floorplan netlist
     -
     - 3,105,728 um2

The floorplan netlist fills 62.09% of the core as laid out, against 45% in the base. Tap cells
stand only in the open rows, so their number follows the rows left beside the macros and not the
core. The base has about 60,660 taps (0.076 mm2) over 4.66 mm2 of open rows, and the derivative
has 34,645 over about 2.7 mm2. Repair, the clock trees and the spare cells add to the figure in the
layout. The routed layout fills 64.3% of the core (whole sign-off of the derivative on 1a29340, run
record "Refine end at the port: new layouts of every level").

Macro orientation
~~~~~~~~~~~~~~~~~

The SRAM's supply pins are vertical met4 bars at x = 2.23 and 5.63 um (VSS, VDD) and at 677.47 and
680.87 um (VDD, VSS) of the macro, and the rest of met1 to met4 is obstructed, so only a met5 strap
that crosses a bar can reach it. In a macro turned by 90 degrees the bars would run parallel to the
block's horizontal met5 straps, and one of its nets would be left open (Design review, section
Compact derivative, row C1). Every SRAM therefore stands in R0, MX, MY or R180. A row of four needs
4 x 683.1 = 2,732.4 um, so the slot keeps the width of the base's rows and loses height instead.

The rows keep the base's order and orientations. Each macro faces the band with the port that
carries its stage's critical read, as in the base.

.. list-table::
   :header-rows: 1

   * - Row
     - SRAMs, west to east
   * - North
     - ``u_cal_even`` R0, ``u_prof0`` MX, ``u_prof1`` MX, ``u_dist_even`` R0
   * - South
     - ``u_cal_odd`` MX, ``u_prof2`` R0, ``u_sig`` R0, ``u_dist_odd`` MX

Rows and channels
~~~~~~~~~~~~~~~~~

.. code-block:: text

    north  [ cal_even ] [  prof0   ] [  prof1   ] [ dist_even ]
    west   stripe regs, mapper | segment FIFO, resampler | buffer ctrl, lanes | refiner | wear regs  east
    south  [ cal_odd  ] [  prof2   ] [   sig    ] [ dist_odd  ]
           ring node, scan and clock pins in the south channel

Three gaps of 65.0 um between the macros of a row leave 3,020 - 2,732.4 - 3 x 65 = 92.6 um for the
west and east side channels, 46.3 um each in the settings and 46.02 um on the site grid. The edge
channel between each row and its core edge is set to 70 um. A floorplan trial compared edge channels of 100 um and 70 um at
global route and chose 70 um (run record "Compact derivative: floorplan trial"). The floorplan snaps
the top edge of each row to 0.8 um above a multiple of 6.9 um, as in the base, so the south row
stands at y = 81.06 to 497.60 um and the north row at y = 1,178.16 to 1,594.70 um. The band between
them is 680.6 um high, against 1,108 um in the base, and edge channels of 100 um would have left
about 627 um.

The band covers about 680.6 x 2,930 um = 1.99 mm2. The cells and taps take about 0.83 mm2, so the
band would be about 42% full if all the logic stood in it, against about 25% in the base. Every net
between the band and the edge channels passes through the gaps between the SRAMs, so soft placement
blockages keep logic out of the gaps. Repair can still put buffers there.

The refiner's cells are placed in a region, as in the base (section Floorplan). A query finds the
refiner's registers and the logic that feeds only them, 24,246 cells with 245,054 um2, which need
544,564 um2 at the base's density of 0.45. Between the distance banks the band is only 683.1 um
wide and about 671 um high inside the banks' 5 um halos. The region therefore takes the whole
height of the band and extends west, from (2,171.5, 502.6) to (2,983.6, 1,173.2) um, which is 129 um
west of the banks (placement log of the 70 um trial).

Pins of the derivative
~~~~~~~~~~~~~~~~~~~~~~

The pins keep the base's sides and their order along each edge. They stand in the derivative's own
table ``flow/sylph_rpe_compact_pins.csv``, which ``scripts/compact_pins.py`` writes from the base's
table:

.. code-block:: text

    python3 scripts/compact_pins.py flow/pins.csv 1500 614.56 103.5 flow/sylph_rpe_compact_pins.csv

The west and east pins keep the base's positions, which lie in the band. The 88 south pins move
west with the gaps, in two groups split at x = 1,500 um of the base's table.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Positions, um from the lower-left corner
   * - West
     - stripe link, 37 pins
     - met3
     - the base's, y = 785.06 to 910.18
   * - East
     - wear stream, 34 pins
     - met3
     - the base's, y = 987.70 to 1,055.70
   * - South, west group
     - ``core_clk``, ``scan_in`` and ``scan_out``
     - met2
     - the base's less 614.56: ``core_clk`` at x = 690.23, scan ports x = 749.11 to 794.19
   * - South, east group
     - register ring, ``scan_en``, ``core_rst_n``, ``scan_mode``
     - met2
     - the base's less 103.5: ring x = 1,490.17 to 1,585.85, ``scan_en`` at 1,692.57,
       ``core_rst_n`` at 2,262.05, ``scan_mode`` at 2,267.57

The scan ports then stand at the mouth of the gap between ``u_cal_odd`` and ``u_prof2``, and the
ring's pins start at the mouth of the gap between ``u_prof2`` and ``u_sig``. Both shifts are whole
met2 tracks of 0.46 um. With the two groups in different gaps, the gap that the floorplan trial
found crowded carries half the load.

Power grid of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Met1 rails and met4 straps 1.6 um wide at a pitch of 27.2 um are as in the base. The met5 straps are
horizontal, 3.2 um wide, and VDD and VSS alternate 27.2 um apart, so each net repeats every 54.4 um,
which is the chip grid's pitch for one net. From the die's lower edge the VSS straps are centred at
38.08 + k x 54.4 um (38.08 to 1,615.68 um, 30 straps) and the VDD straps at 65.28 + k x 54.4 um
(65.28 to 1,642.88 um, 30 straps). Each runs from the west to the east die edge and is a supply pin
of the block. The chip places the derivative by the base's rule (Sylph-RPE chip integration,
section Supply of the compact derivative).

Spare cells of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative takes the grade's groups of 17 cells and the grade's method (section Spare cells of
the 100 MHz grade). The groups stand on a 200 um lattice, and on a 100 um lattice where the refiner,
the resampler or the register ring has at least 60 registers in a lattice cell. The spare cells must
take 1.5% to 2.5% of the standard-cell area. With the grade's threshold of 90 registers the floorplan
trial gave only 79 groups, 1.23%. A threshold of 60 is about the derivative's mean register density
(15,279 registers over about 2.7 mm2 of open rows, about 57 in each 100 um lattice cell), so every
lattice cell of those units that is busier than the mean gets a group. The placed figure comes from
the level's spare-cell list.

Timing of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

The register-to-register paths are the base's at 11.111 ns. The derivative's constraints of each
mode (``constraints/sylph_rpe_compact_func.sdc`` and ``constraints/sylph_rpe_compact_shift.sdc``)
source the base's and set only the hold uncertainty to 60 ps and the maximum transition to 1.0 ns.
Clocks, port budgets and exceptions stay the base's. The layout's additions for the derivative
(``constraints/sylph_rpe_compact_flow.sdc``) add one line, which lets repair pad the scan inputs for
hold as well. The chains are stitched by location in the new floorplan, and a chain's first
flip-flop can stand behind a clock gate whose branch arrives after the mean clock arrival from which
the scan inputs are timed. Repair aims 20% below the 1.0 ns transition limit.

Repair before routing works on the global routes' estimate, which can miss a net that the router
leads round a macro and that antenna repair loads with diodes. The derivative, the grade and the
grade's metal revision therefore have one more stage, ``flow/14_route_eco.tcl``, on the routed
layout. It times the layout with the same extraction as the hand-off views, keeps the clock trees
and every placed cell where they are, repairs transition, capacitance and hold, places only the new
and resized cells, and routes again only the nets whose pins changed. The final database is made
from its result.

The same stage puts a clock buffer in front of the spare flip-flops of each spare group whose leaf
arrives more than 0.20 ns before the mean of ``core_clk`` at ss, because the routed wires can leave
those small leaves about 0.3 ns early, outside the 300 ps window that the routed check holds every
register to. The buffer stands in the group, and its size is the one that brings the group nearest
the mean with the clock pins at 0.18 ns or less at ss. It also moves any antenna diode that the
router placed beside a spare tie cell, which must keep a free site on both sides.

Synthesis reads the same RTL, and its netlist is byte-identical to the base's.
``make synth-shared`` compares the two netlists, and CI runs it.

The risk to timing is congestion, not logic depth. The same logic and the same west-to-east flow
run in a band 39% lower, so the band's horizontal tracks, the gaps and the refiner's region carry
more wires, and detours there are what can cost setup.

Targets of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's limits for the compact derivative are locked for its sign-off. The level's own
targets are held by the project's scripts, most of them by the level's floorplan check on the
placed layout, which CI runs (``make ci-compact``).

.. list-table::
   :header-rows: 1

   * - Item
     - Target
     - Set by
   * - Setup at ss, 1.60 V, 100 C, every mode
     - met at 11.111 ns with 0.33 ns of uncertainty
     - specification's limits
   * - Hold at ss and at ff, 1.95 V, -40 C
     - met with 60 ps of uncertainty
     - specification's limits
   * - Maximum transition
     - 1.0 ns
     - specification's limits
   * - Port budgets
     - the base's: 65% of the period outside for the stripe link, 5.0 ns for the wear stream,
       20 ns for the ring and for every port in ``shift``
     - specification's limits
   * - Static IR drop
     - within 3% of each rail, 6 mW for each SRAM
     - specification's limits
   * - Signal routing
     - met1 to met4
     - specification's limits
   * - Standard cells
     - at most 72,000
     - specification's limits
   * - Throughput
     - at most 2,250 cycles a profile
     - specification's limits
   * - Latency, last stripe point to last wear word
     - at most 4,750 cycles
     - specification's limits
   * - Die area
     - at most 5,107,200 um2
     - specification's limits
   * - Outline
     - die at most 3,040 x 1,680 um
     - level's own, floorplan check
   * - Utilization
     - 58% to 66% of the core, on the placed layout
     - level's own, floorplan check
   * - Keep-outs
     - no cell within an SRAM's 5 um halo
     - level's own, floorplan check
   * - SRAM orientations
     - R0, MX, MY or R180, the critical read port facing the band
     - level's own, floorplan check
   * - SRAM positions
     - the base's rows and order, gaps of 64 to 66 um, side channels of 45 to 60 um, edge channels
       of 60 to 80 um
     - level's own, floorplan check
   * - Pins
     - the base's sides, and the base's order along each edge
     - level's own, floorplan check
   * - Routing layers
     - signals on met1 to met4
     - level's own, floorplan check
   * - Scan
     - 24 chains of at most 1,000 flip-flops, one clock a chain
     - level's own, floorplan check
   * - Hold buffers
     - under 8% of cell area
     - level's own
   * - Port registers
     - within 300 ps of their clock's mean arrival
     - level's own
   * - Clock-tree slew
     - measured at every pin of the tree
     - level's own
   * - Spare cells
     - 1.5% to 2.5% of the standard-cell area
     - level's own
   * - Supply join
     - every strap joined at both edges in a chip floorplan at the new slot
     - level's own
   * - Hand-off views
     - read back within 10 ps of the sign-off
     - level's own
   * - Synthesized netlist
     - byte-identical to the base's
     - level's own
