Sylph-RPE chip integration
==========================

Sylph-RPE, the rail-profile engine of the camera ASIC, comes to the chip as one hard block,
``sylph_rpe``. It is a flat sky130hd layout of about 68,500 standard cells and eight
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros, clocked at 90 MHz, and it fills a slot beside the
frame packer. What the block does at its ports is given in the interface document (Sylph-RPE
interface). A compact derivative for a smaller slot, ``sylph_rpe_compact``, is described in section
Compact derivative.

Each figure here names the run it comes from. The outline, the pins, the supply straps and the
abstract are those of every release. The timing, power and IR-drop figures below come from the
``make signoff`` of release 1.3, run in a fresh clone of commit 87c8310 (run record "Release 1.3"),
and from the compact derivative's closure, so they belong to the layouts of release 1.5 and earlier.
Below, "whole sign-off of the base", "whole ECO sign-off" and "whole sign-off of the grade" name the
three sign-offs of that run. The current checkout lays every level out again, because the refine
now ends when the record's last word is taken at the wear port, and the sign-off figures of those
layouts are in the results document (Sylph-RPE results). Time and plan the chip with the hand-off
views and figures of the layout that you take, not with the figures of this document.

The slot
--------

The block is a rectangle of 3,247 x 2,172 um (1.5:1). Its core measures 3,226.44 x 2,148.80 um and
starts at (10.12, 10.88) um. The outline was fixed at RTL freeze, when the netlist of that time
filled the core to 44.96% (run record "RTL freeze and its outline"). The routed cells, taps and
SRAMs fill 46.2% of it (whole sign-off of the base). The SRAMs stand in a row of four along the
north edge and a row of four along the south edge. The logic runs west to east in the band between
the rows, in the order of the data flow.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - West
     - stripe link, from the front end across the die
     - 37
   * - East
     - wear stream
     - 34
   * - South
     - register ring, clocks, resets and scan
     - 88
   * - North
     - none
     - 0

Place the block in orientation N and do not rotate or mirror it. A half turn or a mirror about the
vertical axis puts the stripe link on the east edge and the wear stream on the west edge. A mirror
about the horizontal axis moves the ring, clock, reset and scan pins to the north edge. A quarter
turn also turns the met5 supply straps across the chip grid and leaves the met2 and met3 pins
against the routing direction of their layers.

Pins
----

The signal pins lie on the outline: met3 on the west and east edges and met2 on the south edge. Their
positions are fixed. The pin stage draws every port from the pin table ``flow/pins.csv``, which
gives each port's edge, layer and centre along the edge, and it stops on a port without a row and
on a row without a port, so a new netlist cannot move a pin. The table was written from the routed
base of release 1.0, and the pins of every later release are those of release 1.0 (run record
"Fixed pins"). The timing ECO keeps its base's pins. The west and east pins lie inside the band
between the SRAM rows (y = 532.10 to 1,640.46 um), every pin is at least 60 um from a corner, and
each chain's ``scan_in`` is next to its ``scan_out``. The bits of a bus are not in index order,
because the table keeps the order in which the pin placer left them for release 1.0.

The tables give the pin centres of both revisions in um from the block's lower-left corner,
south to north on the west and east edges and west to east on the south edge. The west and east pins
are met3 shapes of 0.80 x 0.30 um, and the south pins are met2 shapes of 0.14 x 0.485 um.

.. list-table:: West edge, met3
   :header-rows: 1

   * - Order
     - Ports
     - y
   * - 1
     - ``stripe_row[15:0]``
     - 785.06 to 805.46
   * - 2
     - ``stripe_column[10:0]``
     - 829.94 to 854.42
   * - 3
     - ``stripe_credit``
     - 870.74
   * - 4
     - ``stripe_valid``
     - 874.82
   * - 5
     - ``stripe_intensity[7:0]``
     - 900.66 to 910.18

.. list-table:: East edge, met3
   :header-rows: 1

   * - Order
     - Ports
     - y
   * - 1
     - ``wear_valid``
     - 987.70
   * - 2
     - ``wear_ready``
     - 989.06
   * - 3
     - ``wear_data[31:0]``
     - 1,012.18 to 1,055.70

.. list-table:: South edge, met2
   :header-rows: 1

   * - Order
     - Ports
     - x
   * - 1
     - ``core_clk``
     - 1,304.79
   * - 2
     - ``scan_in[n]`` and ``scan_out[n]`` in pairs, input first, for chains 22, 20, 19, 18, 16, 10,
       8, 7, 2, 6, 4, 3, 9, 5, 0, 15, 1, 14, 13, 11, 12, 17, 21 and 23
     - 1,363.67 to 1,408.75
   * - 3
     - ``ring_in_data[15:0]`` and ``ring_out_data[15:0]``, interleaved, with ``ring_clk`` at
       1,635.99, ``ring_in_valid`` at 1,640.59, ``ring_out_valid`` at 1,643.35 and ``ring_rst_n`` at
       1,661.75 among them
     - 1,593.67 to 1,689.35
   * - 4
     - ``scan_en``
     - 1,796.07
   * - 5
     - ``core_rst_n``
     - 2,365.55
   * - 6
     - ``scan_mode``
     - 2,371.07

Supply
------

The block has two supply nets, VDD and VSS, and its only supply pins are horizontal met5 straps
across the core. Inside, met1 rails feed the cells, vertical met4 straps 1.6 um wide at a pitch of
27.2 um join the rails, and the met5 straps join the met4 straps and the SRAMs' met4 supply pins.

.. list-table::
   :header-rows: 1

   * - Strap
     - VDD
     - VSS
   * - Layer and direction
     - met5, horizontal
     - met5, horizontal
   * - Width
     - 3.2 um
     - 3.2 um
   * - Pitch of each net
     - 54.4 um
     - 54.4 um
   * - Count
     - 39
     - 40
   * - Centres, y
     - 65.28 to 2,132.48 um
     - 38.08 to 2,159.68 um
   * - Ends, x
     - 0 and 3,247 um, the die edges
     - 0 and 3,247 um, the die edges

VDD and VSS straps alternate 27.2 um apart. The 54.4 um pitch and the 3.2 um width are those assumed
for the chip's met5 grid. They are an assumption until the chip grid is known. Place the block with
one of your VSS straps 38.08 um above its origin, modulo 54.4 um, so that each of its straps lies on
a strap of yours of the same net, and join your straps to the block's at its west and east edges.
Each of the block's straps is a supply pin from one die edge to the other. The abstract obstructs
met5 only in the bands between the straps, 1.6 um (the met5 spacing) clear of each, so your strap
can end on the block's edge on top of the block's strap. Stop any other strap of yours 1.6 um short
of the block. ``make supply-join`` tries this join in a chip floorplan on the abstract of each
revision and finds all 79 straps joined at both edges with no met5 short or spacing fault (run
record "Supply join at the die edge").

If your grid has another pitch, width or order of nets, the block's straps must be rebuilt to match
it. The grid is built before placement, so this takes a new layout of the base from the floorplan
on, and the timing ECO must then be run again on that layout, because it keeps the grid frozen. Both
revisions then need their whole sign-off again, the IR drop included.

The block draws 159.3 mW on the testbench's workload run at tt_025C_1v80, 88.0 mW of it in the
SRAMs, which is about 88.5 mA on each rail at 1.80 V (whole sign-off of the base). The ECO revision
draws the same. The specification estimated 48 mW for the SRAMs and about 35 mW for the rest
(Sylph-RPE specification, section Power), so plan the chip's supply on the measured figure.

IR drop
-------

The specification allows a static drop of 3% on each rail, and the drops of the block's grid and of
the chip grid above it add. The block's share is what its grid drops between the met5 straps and its
cells, measured with all straps held at the full supply. The rest is left for your grid, between the
chip's supply and the block's straps.

.. list-table::
   :header-rows: 1

   * - Drop on each rail
     - Figure
     - Source
   * - Limit
     - 3% (54 mV at 1.80 V)
     - the specification
   * - Block's grid, worst rail
     - 0.068% (1.22 mV)
     - whole sign-off of the base
   * - Left for the chip grid
     - 2.93% (52.8 mV)
     - 3% less the block's figure

The base measures 0.064% (1.15 mV) on VDD and 0.068% (1.22 mV) on VSS, both at an SRAM of the
calibration table, and the whole ECO sign-off gives the same figures. Your figure must be the worst
drop at any point of the block's straps with the block drawing its workload power, because the
block's figure assumes the full supply on each strap. The block's drop is measured again at each
sign-off, and any rise comes out of your share.

Clocks and resets
-----------------

The block has two clocks, and both clock pins are on the south edge.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean arrival at the registers, ss / tt / ff
     - Port registers from the mean, ss
   * - ``core_clk``
     - 11.111 ns (90 MHz)
     - 2.933 / 1.659 / 1.116 ns
     - within 0.054 ns
   * - ``ring_clk``
     - 40 ns (25 MHz), asynchronous to ``core_clk``
     - 1.375 / 0.784 / 0.533 ns
     - within 0.018 ns

The arrivals come from the whole sign-off of the base, at the corners ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95, and are the same in both modes. The whole ECO sign-off gives them to within 0.1 ps,
because the ECO leaves the clock tree as it is. The base's sign-off also reports 0.243 ns of clock
skew and a clock-pin slew of 128.6 ps at typical.

Your tree must deliver each clock to the block's pin earlier than to your registers by the block's
insertion delay, so that the mean arrival at the block's registers lines up with the arrival at your
registers across each interface. The insertion of ``core_clk`` at ss is about 2.6 times that at ff,
so balance the block as a sink with its delay at each corner rather than with one fixed figure. The
Liberty view of each corner gives it as the minimum and maximum clock tree path of each clock pin.
The block's timing carries 0.33 ns of setup uncertainty and 40 ps of hold uncertainty (60 ps in the
ECO revision), and the jitter of the clocks that you deliver must fit within them.

Both reset pins are active low and may be asserted at any time. Each is synchronized inside the
block, so you need no synchronizer for them, and they may be released in either order. Both clocks
must run while a reset is held, because the core logic clears on a clock edge. Reset the engine
together with the stripe front end or after it, because only a core reset returns the eight initial
credits (Sylph-RPE interface, section Stripe link).

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone
   * - ``core_rst_n``
     - 178 ns (17 ``core_clk`` cycles at 90 MHz, 18 at 100 MHz)
     - Every profile in the engine is lost, the registers and counters return to their reset values
       and CONTROL.run is cleared. ``stripe_credit`` and ``wear_valid`` go low at once. The ring
       node keeps forwarding and answers its own requests with status reset. The tables are kept.
   * - ``ring_rst_n``
     - 1 ``ring_clk`` cycle (40 ns)
     - The ring node drops every request in flight with no reply, and ``ring_out_valid`` is low. The
       engine keeps running and loses no profile.

The interface document gives the reasons for these lengths and the first cycles after each reset
(Sylph-RPE interface, section Resets).

Port budgets
------------

Each budget is the time outside the block at one interface. It counts from the mean clock arrival at
the block's registers, not from the clock pin, so the block's insertion delay cancels. The minimum
delay outside is 0 at all ports.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside the block, in and out
   * - Stripe link
     - ``stripe_valid``, ``stripe_column``, ``stripe_row``, ``stripe_intensity`` in,
       ``stripe_credit`` out
     - ``core_clk``
     - 7.222 ns (65% of the period)
   * - Wear stream
     - ``wear_ready`` in, ``wear_valid`` and ``wear_data`` out
     - ``core_clk``
     - 5.0 ns
   * - Register ring
     - ``ring_in_valid`` and ``ring_in_data`` in, ``ring_out_valid`` and ``ring_out_data`` out
     - ``ring_clk``
     - 20 ns
   * - All ports in the shift mode
     - all
     - the port's clock
     - 20 ns

The SDC of each mode and revision reads on its own, with no file sourced and no variable set
beforehand. It gives each port delay with its clock and the clock pin of one reference register,
the register whose clock arrival lies nearest the mean at both ss_100C_1v60 and ff_n40C_1v95, so
your timer finds the mean arrival by propagating the block's clock tree. A comment in the file
gives the reference's arrival and the mean at both corners. Read the SDC with the block's netlist
and the parasitics of the corner that you time.

Each input is timed as driven by a ``sky130_fd_sc_hd__buf_4`` and each output into a load of 20 fF.
Where your wire to a pin is long, put a buffer next to the pin so that the block sees that drive and
load. Each port is registered at its pin except ``wear_ready``, which drives the load enable of the
wear output register directly so that the stream can move one word a cycle. It is timed to the same
5.0 ns.

The budgets assume that your registers across each interface are clocked at the block's mean
arrival, and they hold no share for skew between the two. If your registers are clocked d later than
the block's mean, your launch into the block loses d of its budget, and your capture from the block
needs at least d plus its hold time of delay on the shortest path outside. If they are clocked d
earlier, your capture loses d of its budget and your launch needs at least d of delay on the
shortest path outside. On the block's side the port registers lie close to the mean (table above),
and the sign-off holds them within 0.5 ns for ``core_clk`` and 1.2 ns for ``ring_clk``. The block's
margin beyond each budget, port group by port group, is in the run record "Closure of the layout
review" (section Worst path of each group). It is the block's own margin and not part of your
budget.

Scan
----

The block has full scan in 24 chains, with one clock a chain and at most 1,000 flip-flops a chain.
Connect each ``scan_in[n]`` and ``scan_out[n]`` pair to your test network.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops a chain
   * - 0 to 21
     - ``core_clk``
     - 630 or 631
   * - 22 and 23
     - ``ring_clk``
     - 699 and 700

The lengths come from ``make scan-shift`` in the ``make signoff`` of release 1.3, which traced and
shifted every chain of the base netlist, and ``make scan-shift-eco`` shifted the ECO netlist's in the
same run (run record "Scan shift through every chain").
The chains are stitched by placement, so a new layout changes their members and lengths.

.. list-table::
   :header-rows: 1

   * - Pin
     - Functional use
     - Test
   * - ``scan_mode``
     - held at 0
     - held at 1. The reset synchronizers are bypassed, so each reset pin reaches its flip-flops
       directly, and all SRAMs are held deselected.
   * - ``scan_en``
     - held at 0
     - 1 to shift, 0 to capture. It also opens both clock gates.

Shift runs both clock pins at 25 MHz (40 ns). They need no fixed phase to each other, because no
chain mixes the two clocks. The tester's budget is 20 ns outside the block at each port, counted
from the mean clock arrival as above, and ``scan_en`` is timed to it on both clocks. Because
``scan_en`` is timed rather than held at a constant, capture at the shift period is timed as well.
No at-speed capture mode is timed. A full load of the longest chain takes 700 cycles, 28 us at
25 MHz.

Hold both reset pins released while you shift. With ``scan_mode`` high each reset pin reaches the
flip-flops of its domain and the other domain's synchronizer directly, and the shift mode times both
pins as tester inputs with recovery and removal checks.

Revisions
---------

Both revisions are delivered, and each is signed off to its own targets. Use the base for the pilot
cameras and the timing ECO for the customer's rail-authority qualification, which requires the ECO's
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Timing ECO
   * - Hold uncertainty
     - 40 ps
     - 60 ps
   * - Maximum transition
     - 1.5 ns
     - 1.0 ns
   * - Setup at ss, worst of both modes
     - +0.683 ns
     - +0.683 ns
   * - Hold at ff, worst of both modes
     - +0.046 ns
     - +0.063 ns
   * - Cells against the base
     -
     - 87 added (29 transition buffers, 16 hold buffers, 42 antenna diodes), none resized, moved or
       removed
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks passed
     - ``SIGNOFF PASS``, 30 checks passed

The slacks and verdicts are those of the whole sign-off of the base and the whole ECO sign-off of
release 1.3. The cell counts come from ``make check-eco`` in the same run. The sign-off's frozen
check counts 45 added cells, because it leaves the antenna diodes out.

The ECO is a script on the routed base. It leaves the SRAMs, pins, pin order, outline, power grid
and clock tree as they are, and its netlist is proved equivalent to the unchanged RTL (run record
"Timing ECO", section On the closure base). The two revisions share one abstract, with the same
macro name, pins, obstructions and supply straps, so you can exchange them without changing the
chip's floorplan, grid or clock tree. Time the chip with the netlist, parasitics and Liberty views
of the revision that you place, because the ECO's buffers change delays inside the block. The 1.0 ns
limit of the ECO stands in its constraints, which its sign-off reads, because the locked limits hold
the base's 1.5 ns. The ECO's list of the cells it touched, with figures before and after, is
described in the same run record.

Speed grade at 100 MHz
----------------------

The grade ``sylph_rpe_100`` is the same block with ``core_clk`` at 10.0 ns (100 MHz), for cameras
with a faster line rate. It takes the same slot: its abstract has the base's outline, signal pins
and supply pins, compared shape by shape (``make LEVEL=sylph_rpe_100 compare-abstract``), so you can
place either grade without changing the chip's floorplan, grid or clock tree. Only the antenna
figures of 88 signal pins differ, because other drivers stand behind them.

The port budgets are the base's in ns (section Port budgets): 7.222 ns outside for the stripe link
and 5.0 ns for the wear stream, each way, and 20 ns for the ring and for every port in the
``shift`` mode. The grade takes the shorter period entirely inside the block, so you need no faster
logic or shorter routes outside it. ``ring_clk`` and the scan shift stay at 40 ns. The core reset
minimum stays 178 ns, which is 18 cycles at 10 ns (section Clocks and resets).

.. list-table::
   :header-rows: 1

   * - Figure
     - 100 MHz grade
   * - Hold uncertainty, maximum transition
     - 60 ps, 1.0 ns
   * - Setup at ss, ``func`` and ``shift``
     - +0.393 ns (``func``), +11.59 ns (``shift``)
   * - Hold at ff, worst of both modes
     - +0.041 ns
   * - Mean arrival of ``core_clk`` at the registers, ss / tt / ff
     - 3.826 / 2.146 / 1.445 ns
   * - Power on the workload at 100 MHz
     - 122.7 mW, of it 56.8 mW in the SRAMs (release 1.2: 172.2 mW and 92.5 mW)
   * - Static IR drop, worst rail
     - 0.048% (0.9 mV)
   * - Spare-cell groups for a metal-only change
     - 139 groups of 17 cells
   * - Sign-off
     - ``SIGNOFF PASS``, 29 checks passed

The figures are those of the whole sign-off of the grade in release 1.3. The grade meets the timing
ECO's hold and transition targets in its own layout, so it has no ECO revision. The mean clock
arrival is 0.74 ns later at ss than in release 1.2, because the clock gates of release 1.3 stand in
the tree, so balance your tree to the figures of the views that you place. Apart from the abstract, whose only
difference is those antenna figures, every view differs from the base's: the netlist, the
parasitics, the Liberty views and the GDS come from the grade's own synthesis and layout, and its
SDC files carry the 10 ns period, 60 ps of hold uncertainty and the 1.0 ns limit. Time the chip with
the views of the grade that you place. ``make`` writes them to ``build/sylph_rpe_100/views`` under
the base's file names, and ``make signoff`` reads them back against the grade's sign-off as it does
for the base.

Since release 1.3 the grade clocks each SRAM port only in a cycle that reads or writes it, clocks
each entry of the resampler's segment FIFO only when it is written, and lets synthesis gate further
banks (Sylph-RPE specification, section Power recovery and spare cells in the 100 MHz grade). Its
power on the workload fell from 172.2 to 122.7 mW, by 28.7%. The SRAMs' clock pins fell from 44.5 to
8.8 mW and the flip-flops from 47.4 to 34.2 mW, and the 48 mW that the specification counts for the
SRAMs stays (run records "Grade power: breakdown of release 1.2" and "Release 1.3"). The gates change
nothing at the block's pins: every port keeps its function, timing budget and cycle counts, the
testbench passes unchanged, and the SRAM ports stay deselected in the ``shift`` mode, where
``scan_en`` opens every gate. Plan the chip's supply on 122.7 mW for the grade.

The grade also holds 139 spare-cell groups for a metal-only change after its base layers are
released. Each group holds a ``conb_1`` tie cell, two ``nand2_1``, two ``nor2_1``, ``and2_1``,
``or2_1``, ``xor2_1``, two ``inv_2``, ``buf_2``, ``buf_8``, ``mux2_1``, ``a21oi_1``, ``o21ai_1``
and two ``dfrtp_1`` flip-flops, 2,363 cells in all. Every input is tied to the group's tie cell and
every output is open. The flip-flops are clocked by ``core_clk`` from the nearest leaf of the tree,
with D low and reset high, and are on no scan chain. The groups stand on a 200 um lattice, closer
in the refiner, the resampler and the register ring, and ``runs/sylph_rpe_100-spare-cells.csv``
gives each group's name, position and cells (run record "Spare cells"). A change that uses them is a
new revision of the grade and needs its own sign-off.

Metal revision of the 100 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``sylph_rpe_100_meco``, a revision of the grade with a change in its register
file. It is laid out anew from its own RTL with the grade's settings, pin table, power grid and
constraints (Sylph-RPE specification, section Metal revision of the 100 MHz grade). Software sees
three changes (Sylph-RPE interface, section Metal revision of the 100 MHz grade). The five error
counters count to 0x8000 and hold there until a core reset, STATUS bit 4 reads 1 while any of them
holds 0x8000, and ID reads 0x52504502, so its low byte tells the revisions apart. PROFILES and
RECORDS still wrap. Every other register, the ring protocol, the resets, the throughput and the
latency are the grade's.

You place the revision in the grade's slot without changing the chip's floorplan, grid or clock
tree. Its abstract must equal the grade's in outline, 159 signal pins and both supply pins, shape by shape
(``make LEVEL=sylph_rpe_100_meco compare-abstract``), and its sign-off's frozen check holds its
ports, pins, pin order and outline to the grade's routed layout. The antenna figures of its pins
come from its drivers and are reported, not compared. The port budgets are the grade's, and the
revision's sign-off holds it to them.

Inside the block the cells, the clock tree and the wires differ from the grade's, so its port timing
and clock arrival differ too. Time the chip with the revision's views in
``build/sylph_rpe_100_meco/views``, balance your tree to the clock arrival that they give, and plan
the supply on the workload power of the revision's sign-off.

In release 1.5 and earlier the revision was a metal-only change on the grade's base masks. The
current revision has a layout of its own, and every mask layer differs from release 1.5's, so a
wafer run of it needs a full mask set, as the grade's does.

Compact derivative
------------------

The compact derivative ``sylph_rpe_compact`` is the base laid out again for the smaller slot of a
lower-cost chip. It is synthesized from the base's RTL, and its netlist equals the base's, so it has
the base's function, port list, clocks and timing budgets at 90 MHz (Sylph-RPE specification,
section Compact derivative). It meets the qualification's 60 ps of hold uncertainty and 1.0 ns of
maximum transition in its own layout, so it has no ECO revision. Its whole sign-off passed in the
project's build (run record "Compact derivative: closure"), and the figures below are from that run
unless a section names another.

Compared with the base, you must plan for these differences:

* a smaller slot and outline, 3,040 x 1,680 um,
* other positions of the south pins (the west and east pins are the base's),
* 30 met5 straps of each net instead of the base's 39 of VDD and 40 of VSS.

The port list, the port budgets, the supply placement rule modulo 54.4 um, the clocks and the
resets are the base's. Time the chip with the derivative's own views, which ``make`` writes to
``build/sylph_rpe_compact/views`` under the base's file names. The flow writes the abstract from
the routed layout and cuts its met5 obstruction back at the supply pins, as in the base.

Slot of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is a rectangle of 3,040 x 1,680 um. Its core measures 3,019.44 x 1,656.48 um and starts
at (10.12, 10.88) um, and the floorplan netlist fills 62.09% of it
(``make LEVEL=sylph_rpe_compact outline``). The SRAMs stand in the base's rows of four, the south row at y = 81.06 to 497.60 um and
the north row at y = 1,178.16 to 1,594.70 um. The logic runs west to east in the band between them.
Place the block in orientation N and do not rotate or mirror it, for the reasons given for the base
(section The slot).

Pins of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the base's 159 signal pins, layers and pin shapes, on the same edges and in the
same order along each edge. The west and east pins are at the base's positions (section Pins). The
south pins move west so that they stand at the mouths of the gaps between the SRAMs. The pin stage
draws them from the derivative's own table ``flow/sylph_rpe_compact_pins.csv``.

.. list-table:: South edge of the compact derivative, met2
   :header-rows: 1

   * - Order
     - Ports
     - x
   * - 1
     - ``core_clk``
     - 690.23
   * - 2
     - ``scan_in[n]`` and ``scan_out[n]`` in pairs, in the base's order
     - 749.11 to 794.19
   * - 3
     - ``ring_in_data[15:0]`` and ``ring_out_data[15:0]``, interleaved, with ``ring_clk`` at
       1,532.49, ``ring_in_valid`` at 1,537.09, ``ring_out_valid`` at 1,539.85 and ``ring_rst_n`` at
       1,558.25 among them
     - 1,490.17 to 1,585.85
   * - 4
     - ``scan_en``
     - 1,692.57
   * - 5
     - ``core_rst_n``
     - 2,262.05
   * - 6
     - ``scan_mode``
     - 2,267.57

Supply of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's grid is built as the base's (section Supply): met1 rails, vertical met4 straps
1.6 um wide at a pitch of 27.2 um, and horizontal met5 straps that are the block's only supply pins.
The lower die holds 30 met5 straps of each net.

.. list-table::
   :header-rows: 1

   * - Strap
     - VDD
     - VSS
   * - Layer and direction
     - met5, horizontal
     - met5, horizontal
   * - Width
     - 3.2 um
     - 3.2 um
   * - Pitch of each net
     - 54.4 um
     - 54.4 um
   * - Count
     - 30
     - 30
   * - Centres, y
     - 65.28 to 1,642.88 um
     - 38.08 to 1,615.68 um
   * - Ends, x
     - 0 and 3,040 um, the die edges
     - 0 and 3,040 um, the die edges

VDD and VSS straps alternate 27.2 um apart, so each net repeats every 54.4 um. The VSS straps are
centred at 38.08 + k x 54.4 um and the VDD straps at 65.28 + k x 54.4 um above the block's lower
edge, as in the base. Place the block with one of your VSS straps 38.08 um above its origin, modulo
54.4 um, so that each of its straps lies on a strap of yours of the same net, and join your straps
to the block's at its west and east edges. The abstract obstructs met5 only in the bands between
the straps, 1.6 um clear of each, as in the base. ``make LEVEL=sylph_rpe_compact supply-join``
tries this join in a chip floorplan on the derivative's abstract, and
``make LEVEL=sylph_rpe_compact supply-join-fault`` must fail with the block half a pitch (27.2 um)
off. Both passed on the routed layout: 60 of 60 straps joined at each edge, and 120 shorts to the
other net half a pitch off (run record "Compact derivative: closure").

The derivative draws 163.2 mW on the testbench's workload run at tt_025C_1v80, 88.0 mW of it in the
SRAMs, against the base's 159.3 mW (whole sign-off of the derivative). Plan the chip's supply on
this figure.

IR drop of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The limit is the base's 3% on each rail for the block's own grid, measured between its met5 straps
and its cells with every strap at the full supply. The drop of your grid adds to it, as for the
base (section IR drop), so your share is what the derivative's figure leaves of the 3%. The
derivative's own grid drops 0.074% (1.34 mV) on its worst rail (whole sign-off of the derivative),
so about 2.9% is left for your grid.

Timing and scan of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets are the base's (section Port budgets): 7.222 ns outside for the stripe link,
5.0 ns for the wear stream, 20 ns for the ring and 20 ns for every port in the ``shift`` mode, each
counted from the mean clock arrival at the block's registers. The hand-off SDC of each mode reads
on its own, as the base's does, and carries 60 ps of hold uncertainty and the 1.0 ns limit. The
derivative has its own clock tree, so take its insertion delays from its own Liberty views.

The block has full scan in 24 chains, as the base, 22 on ``core_clk`` and 2 on ``ring_clk``, with at
most 1,000 flip-flops a chain. The scan ports are on the south edge (table above). The chains are
stitched by placement, so their members and lengths differ from the base's. In the derivative's
routed netlist the 22 ``core_clk`` chains hold 630 or 631 flip-flops each and the two ``ring_clk``
chains 699 and 700 (``make LEVEL=sylph_rpe_compact scan-shift``). Drive the scan and test pins as for the base (section Scan).

Known limits
------------

The SRAMs have a timing view at the typical corner only. It is used at all corners with twice the
on-chip variation derate on the macro's own delays (10% instead of 5%), so each path that starts or
ends at an SRAM is an estimate. The least such margins are +2.584 ns of setup at ss on the ``u_sig``
read data and +0.271 ns of hold at ff on the ``u_cal_odd`` inputs (``make groups`` on the routed
base with the parasitics of its hand-off views, run record "Closure of the layout review", section
Worst path of each group). The same view limits the SRAM address and mask pins to a 0.04 ns
transition, which no cell meets, so the sign-off holds those pins to the constraints' limit instead,
on a written reason.

In the whole sign-off of the base the testbench catches all 30 mutants drawn over all modules and 18
of the 20 drawn in the control logic. Mutants 90 and 98 survive (run record "Mutation check").
Mutant 90 removes the reset of the calibration mapper's marker pipe. It cannot be seen with a legal
reset, because the pipe is 10 stages long and a core reset of at least 17 cycles shifts zeros
through it, so the minimum core reset length matters here too. Mutant 98 holds the search's done
flag high on a skipped search. It cannot be seen at the ports, because buffer control copies the
search results at the handoff 2,250 cycles after the start, when the real result has always arrived.

In the shift mode the crossing check takes both reset inputs on a written reason, because through
the reset bypass they also reach the other domain's synchronizer. The reason rests on the tester
holding both resets released while it shifts, which the check does not verify (run record "Closure
of the layout review").

The scan shift simulation has no timing, and it exercises neither capture, nor the reset bypass,
nor the SRAM deselect under ``scan_mode`` (run record "Scan shift through every chain"). In the
``make signoff`` of release 1.3 it ran on the routed netlists of both revisions and of the grade.
The shift mode of each sign-off times the chains.

The block holds about 1.9 times the estimated 36,000 cells, 68,527 after synthesis with 15,278
flip-flops (``make unit-cells``). The refiner needs about 24 multipliers to finish its five
iterations within its 2,048-cycle stage, and the resampler keeps each point in its length pipeline
and a 32-segment FIFO. The outline was sized from the measured netlist, so the slot holds it, but
the power is about twice the estimate, as given under Supply.

The testbench applies each reset for its minimum in ns rounded up to whole cycles of the level's
period, which is 17 cycles (188.9 ns) of core reset at 90 MHz and 18 cycles (180 ns) at 100 MHz,
and every reset run passes at that length. The sign-off's pending list is empty.

Hand-off files
--------------

``make`` builds the views of the base in ``build/views`` and those of the timing ECO in
``build/eco``.

.. list-table::
   :header-rows: 1

   * - File under ``build/``
     - Revision
     - Corner or mode
   * - ``views/sylph_rpe.gds``
     - base
     - layout, every corner and mode
   * - ``views/sylph_rpe.lef``
     - base
     - abstract, every corner and mode
   * - ``views/sylph_rpe.v``
     - base
     - netlist, every corner and mode
   * - ``views/sylph_rpe_slow.lib``
     - base
     - ss_100C_1v60, ``func`` constraints
   * - ``views/sylph_rpe_typical.lib``
     - base
     - tt_025C_1v80, ``func`` constraints
   * - ``views/sylph_rpe_fast.lib``
     - base
     - ff_n40C_1v95, ``func`` constraints
   * - ``views/sylph_rpe_slow.spef``
     - base
     - ss_100C_1v60 (maximum RC)
   * - ``views/sylph_rpe_typical.spef``
     - base
     - tt_025C_1v80 (nominal RC)
   * - ``views/sylph_rpe_fast.spef``
     - base
     - ff_n40C_1v95 (minimum RC)
   * - ``views/sylph_rpe_func.sdc``
     - base
     - ``func``
   * - ``views/sylph_rpe_shift.sdc``
     - base
     - ``shift``
   * - ``eco/sylph_rpe_eco.gds``
     - ECO
     - layout, every corner and mode
   * - ``eco/sylph_rpe_eco.lef``
     - ECO
     - abstract, every corner and mode
   * - ``eco/sylph_rpe_eco.v``
     - ECO
     - netlist, every corner and mode
   * - ``eco/sylph_rpe_eco_slow.lib``
     - ECO
     - ss_100C_1v60, ``func`` constraints
   * - ``eco/sylph_rpe_eco_typical.lib``
     - ECO
     - tt_025C_1v80, ``func`` constraints
   * - ``eco/sylph_rpe_eco_fast.lib``
     - ECO
     - ff_n40C_1v95, ``func`` constraints
   * - ``eco/sylph_rpe_eco_slow.spef``
     - ECO
     - ss_100C_1v60 (maximum RC)
   * - ``eco/sylph_rpe_eco_typical.spef``
     - ECO
     - tt_025C_1v80 (nominal RC)
   * - ``eco/sylph_rpe_eco_fast.spef``
     - ECO
     - ff_n40C_1v95 (minimum RC)
   * - ``eco/sylph_rpe_eco_func.sdc``
     - ECO
     - ``func``
   * - ``eco/sylph_rpe_eco_shift.sdc``
     - ECO
     - ``shift``

``make signoff`` ends with ``make read-views``, which reads the netlist, parasitics and SDC of each
revision back in both modes at ss_100C_1v60 and ff_n40C_1v95, in fresh timer sessions that hold only
the views and the kit's Liberty. Every port's setup and hold slack must agree with the sign-off's
own timing of the same layout within 10 ps (run record "Standalone hand-off SDC"). The hand-off
parasitics are extracted as the sign-off extracts them, so they are the parasitics that the
sign-off timed.
