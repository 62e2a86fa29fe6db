Sylph-RPE interface
===================

This document gives everything that can be seen at the block's ports and registers. You can drive
the block and check its results from it alone.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Side
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 11.111 ns
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 40 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring reset, active low
   * - ``stripe_valid``
     - in
     - 1
     - core
     - west
     - a stripe point is offered in this cycle
   * - ``stripe_column``
     - in
     - 11
     - core
     - west
     - sensor column, 0 to 2,047
   * - ``stripe_row``
     - in
     - 16
     - core
     - west
     - stripe centre row, unsigned 11.5 fixed point
   * - ``stripe_intensity``
     - in
     - 8
     - core
     - west
     - stripe intensity
   * - ``stripe_credit``
     - out
     - 1
     - core
     - west
     - one credit returned in each cycle that it is high
   * - ``wear_valid``
     - out
     - 1
     - core
     - east
     - ``wear_data`` holds a record word
   * - ``wear_data``
     - out
     - 32
     - core
     - east
     - record word
   * - ``wear_ready``
     - in
     - 1
     - core
     - east
     - the receiver takes the word in this cycle
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ring
     - south
     - ring flit in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ring
     - south
     - ring flit out
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - test mode: bypasses reset synchronizers, deselects the SRAMs (0 in functional use)
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable (0 in functional use)
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24, 24
     -
     - south
     - scan chains 0 to 21 on ``core_clk``, chains 22 and 23 on ``ring_clk``

Every input is sampled on the rising edge of its clock and every output changes only after it. Port
timing budgets are given in the specification (Sylph-RPE specification, Timing budgets).

Stripe link
-----------

The front end offers at most one point per cycle, with ``stripe_valid`` high, and may offer a point
only while it holds a credit. The engine captures every offered point and returns one credit for it
on ``stripe_credit`` two cycles after the point, sampled at edge c + 2 for a point sampled at edge c,
whether the point is accepted or dropped. A credit therefore returns within 3 cycles of the point's
arrival, as the front end's FIFO requires.

After a core reset ends, the engine returns eight initial credits, one per cycle, in cycles that no
point credit uses. The credit pool is eight. During a core reset ``stripe_credit`` stays low and
offered points are lost without a credit. If the front end is not reset together with the engine it
keeps the credits it held, so its pool can exceed eight. The engine takes a point in every cycle in
any case, so no point is lost for that. The engine returns a credit only for a point, so a front end
that is reset alone starts without credits and stays idle until the next core reset. Reset the
engine together with the front end or after it, because only a core reset returns the eight initial
credits.

Profiles
~~~~~~~~

A point with column 0 opens a new profile, and closes any profile still open. A point is accepted
when a profile is open and its column is greater than the last accepted column. Gaps are allowed.
Any other point (no profile open, a repeated or a decreasing column) is dropped and counted in
ORDER_ERR, and its profile is flagged. A profile closes 176 cycles after its last accepted point or
when the next column 0 arrives, whichever comes first. A point captured up to 176 cycles after the
last accepted point still belongs to the profile, and a later one finds the profile closed. When a
profile closes by the 176-cycle rule and the search is free, its search starts 190 cycles after its
last accepted point. A profile closed without column 2047 is flagged incomplete. While CONTROL.run
is 0 every point is credited and ignored, and no profile opens.

A point whose intensity is below THRESHOLD is accepted but not used by the fit.

Wear stream
-----------

Each profile that completes produces one record of 259 words: a header, 256 point words and two pose
words, in that order. A word moves when ``wear_valid`` and ``wear_ready`` are both high at a rising
edge of ``core_clk``. While ``wear_ready`` stays high the engine sends one word every cycle. While
``wear_valid`` is high the word is held until it is taken. ``wear_valid`` is low during a core reset.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - tag, always 2'b10
   * - 29:24
     - profile sequence: the number of profiles opened since the core reset, modulo 64, counting the
       first as 0. Dropped profiles take a number too.
   * - 23:18
     - flags (below)
   * - 17:9
     - ``n_valid``: targets written for this profile, 0 to 256
   * - 8:0
     - ``o_star``: signature sample aligned with target 0

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Name
     - Set when
   * - 0
     - incomplete
     - the profile closed without column 2047
   * - 1
     - overrun
     - a segment that holds a target found the resampler's segment FIFO full. It and every later
       segment of the profile are lost, so the profile ends at the last target before it. A profile
       within the limit of the specification (Sylph-RPE specification, section Steep profiles) is
       never flagged.
   * - 2
     - order
     - points of this profile were dropped for column order
   * - 3
     - few points
     - ``n_valid`` is below N_MIN. Search and fit are skipped, the nominal pose is sent and every point
       word is invalid.
   * - 4
     - singular
     - a pivot of the normal equation fell below PIVOT_MIN in some iteration, so that iteration kept
       the pose
   * - 5
     - off grid
     - a target fell outside the distance grid in the fifth iteration

Point words
~~~~~~~~~~~

Word 1 + k carries target k (0 to 255).

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:23
     - design arc index, (o_star + k) modulo 512
   * - 22
     - valid: k < n_valid and the target lay inside the distance grid in the fifth iteration
   * - 21:16
     - zero
   * - 15:0
     - signed distance from the design profile, 1/64 mm, negative inside the rail; zero when not valid

The header leaves before the final pass, so the grid check of the fifth iteration decides the valid
bits and the off-grid flag. A valid target that the last pose step moves off the grid reads the
distance of the grid's edge cell.

Pose words
~~~~~~~~~~

Word 257 holds ty in bits 31:16 and tz in bits 15:0, signed, 1/64 mm. Word 258 holds theta in bits
31:16 as a binary angle (65,536 units a turn) and the number of valid point words in bits 15:0. The
pose maps a measured point p to the design frame as q = R(theta) p + (ty, tz).

Register ring
-------------

The ring carries 16-bit flits on ``ring_clk``, one per cycle while ``ring_*_valid`` is high. Packets
are separated by at least one idle cycle on ``ring_in``, and the node keeps the same rule on
``ring_out``. The ring master keeps at most one request outstanding to this node and waits for its
reply.

Header flit
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:14
     - kind: 0 read request, 1 write request, 2 read reply, 3 write reply
   * - 13:12
     - status, 0 in requests. In replies: 0 ok, 1 busy, 2 reset, 3 bad address.
   * - 11:8
     - node id. This node answers id 5, and every reply that it sends carries id 5.
   * - 7:4
     - tag, returned in the reply
   * - 3:0
     - word count minus 1 (1 to 16 words). A reply carries the word count of its request, also when
       the reply is the header alone.

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - Flits
   * - read request
     - header, address
   * - write request
     - header, address, then each word as two flits, bits 31:16 first
   * - read reply
     - header, then each word as two flits, bits 31:16 first. A reply with an error status is the header
       alone.
   * - write reply
     - header alone, sent after every word is written

The address flit holds the space in bits 15:12 (0 registers, 1 calibration table, 2 signature table,
3 distance table), zero in bits 11:10 and the first word's address in bits 9:0. A burst covers
consecutive addresses. The calibration and distance tables are addressed by node index r x 32 + c,
for node row r and column c of the 32 x 32 grid.

A request packet whose length does not match its header is discarded whole, with no reply, and
counted in RING_ERR. A write burst takes effect only once its last flit has arrived. Packets with
another node id, and replies of every kind, pass to ``ring_out`` unchanged and in order.

Registers
---------

Registers are 32 bits wide in space 0. Unused bits read as zero, writes to read-only registers are
ignored, and an address with no register gets status bad address. The table gives the registers of
the base, its timing ECO and the 100 MHz grade. The metal revision of the 100 MHz grade changes ID,
STATUS and the five error counters, as given in section Metal revision of the 100 MHz grade.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x52504501
     - block identifier
   * - 0x001
     - CONTROL
     - RW
     - 0
     - bit 0 run: profiles open only while it is 1
   * - 0x002
     - STATUS
     - RO
     - 0
     - bit 0 busy (a profile open or any stage busy), bit 1 fill open, bit 2 search busy (from the
       search start until its handoff to the refine, 2,250 cycles or more), bit 3 refine busy (from
       the handoff until the record's last word is taken)
   * - 0x003
     - THRESHOLD
     - RW
     - 16
     - bits 7:0, lowest intensity that the fit uses
   * - 0x004
     - SPACING
     - RW
     - 48
     - bits 15:0, arc spacing h of the targets, 1/64 mm. 25 to 64 suit the rail (Sylph-RPE
       specification, section Steep profiles). It is read when a profile opens, so a write takes
       effect from the next profile.
   * - 0x005
     - N_MIN
     - RW
     - 16
     - bits 8:0, fewest targets for a fit; values under 3 act as 3
   * - 0x006
     - NOMINAL
     - RW
     - 0
     - ty in bits 31:16, tz in bits 15:0: starting translation, and the pose sent with few points
   * - 0x007
     - SEARCH_BASE
     - RW
     - 0
     - bits 8:0, first signature offset of the search window
   * - 0x008
     - PIVOT_MIN
     - RW
     - 16
     - bits 15:0, smallest pivot that the solver accepts
   * - 0x009
     - DIST_ORIGIN
     - RW
     - 0
     - y in bits 31:16, z in bits 15:0: world position of distance node (0, 0), 1/64 mm
   * - 0x010
     - PROFILES
     - RO
     - 0
     - profiles opened
   * - 0x011
     - RECORDS
     - RO
     - 0
     - records sent
   * - 0x012
     - DROPPED
     - RO
     - 0
     - profiles lost for want of a buffer
   * - 0x013
     - ORDER_ERR
     - RO
     - 0
     - points dropped for column order
   * - 0x014
     - INCOMPLETE
     - RO
     - 0
     - profiles closed without column 2047
   * - 0x015
     - OVERRUN
     - RO
     - 0
     - profiles flagged overrun
   * - 0x016
     - RING_ERR
     - RO
     - 0
     - request packets discarded for their length

Counters are 16 bits wide, wrap from 0xFFFF to 0, and are cleared only by a core reset. Writes to
them are ignored, and a ring reset leaves them as they are.

Tables
------

.. list-table::
   :header-rows: 1

   * - Space
     - Table
     - Words
     - Word format
   * - 1
     - calibration grid
     - 1,024 nodes
     - world y in bits 31:16, z in bits 15:0, signed, 1/64 mm
   * - 2
     - design signature
     - 512 samples
     - binary angle in bits 31:16, signed curvature in bits 15:8, zero in bits 7:0
   * - 3
     - distance grid
     - 1,024 nodes
     - signed distance in bits 31:16 (1/64 mm), gy in bits 15:8 and gz in bits 7:0 (signed, 64 = 1)

Calibration node (r, c) is the world position of the sensor point at column c x 2,048 / 31 and row
r x 2,048 / 31. Distance node (r, c) lies at world y = origin y + 512 c and z = origin z + 512 r, so
the nodes are 8 mm apart.

The tables can be written and read only while the engine is stopped, that is with CONTROL.run at 0
and STATUS.busy at 0. A table access at any other time gets status busy and changes nothing. Table
contents survive every reset.

Resets
------

Both reset pins are active low and may be asserted at any time, with or without their clocks
running. Each reset must meet its minimum length. Both clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Reason
   * - ``core_rst_n``
     - 178 ns, that is 17 ``core_clk`` cycles at 90 MHz and 18 at 100 MHz
     - the ring side must see the core reset through a two-flop synchronizer (up to three
       ``ring_clk`` edges) and clear its side of both crossing FIFOs on the next edge, 160 ns, before
       the core side leaves reset
   * - ``ring_rst_n``
     - 1 ``ring_clk`` cycle (40 ns)
     - the ring logic clears at once, and the synchronized ring reset is held for two more ring
       cycles, which the core side sees within three ``core_clk`` edges

When both resets are asserted together each must meet its own minimum, and they may be released in
either order.

The minimum is a time. If you count a reset in clock cycles, round the minimum up to whole cycles of
the clock's period. At 90 MHz, 178 ns is 16.02 cycles of 11.111 ns, so the core reset takes 17
cycles (188.9 ns). At 100 MHz it is 17.8 cycles of 10 ns, so 18 cycles (180 ns). The testbench
applies every reset in this way, for at least its minimum in ns rounded up to whole cycles of the
level's period.

A core reset alone loses every profile in the engine, returns the registers and counters to their
reset values and clears CONTROL.run, so the engine stays stopped until the ring master sets it
again. ``stripe_credit`` and ``wear_valid`` go low as soon as the pin falls and stay low until the
reset ends. Points offered during the reset get no credit, and a record cut by the reset is not
completed. The core logic itself clears on the second ``core_clk`` edge after the pin falls, so that
every register that drives an SRAM pin changes on the same edge. The ring node keeps forwarding and
answers its own requests with status reset. Requests are served again within three ring cycles after
the core's reset ends. The core logic leaves reset just after the second ``core_clk`` edge that samples
``core_rst_n`` high. The receiver captures points from the third such edge on, and returns the eight
initial credits from two edges after that (the fifth to the twelfth edge, where no point credit takes
the cycle).

A ring reset alone leaves the engine running and loses no profile. The ring node drops every
request in flight with no reply and ignores flits until it has seen an idle slot after the reset.
It first samples ``ring_in`` at the third ``ring_clk`` edge that samples ``ring_rst_n`` high, so the
earliest header it takes is one sampled at the fourth such edge, after an idle slot at the third.
``ring_out_valid`` is low during the reset. A table write in progress may be left with a leading part
of its burst written, every written word at its own address.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table access while the engine runs
     - reply status busy, nothing written or read
   * - CONTROL.run cleared while a profile is open
     - the open profile and the stages finish, no new profile opens, STATUS.busy falls when all are idle
   * - any request during a core reset
     - reply status reset
   * - counter event in the cycle in which a read samples that counter
     - the read returns the value before the event. The event is counted as if there were no read.
   * - request taken by the node before the node sees a core reset
     - exactly one reply, either status reset or the complete reply. A write answered with status
       reset may have written a leading part of its burst, each word at its own address.
   * - request in flight when the ring resets
     - dropped with no reply
   * - the node's reply ready while packets for other nodes pass through
     - the reply waits until the forward buffer and its holding register are empty. Packets that
       arrive during the reply follow it in their order of arrival.
   * - a column 0 with no free profile buffer
     - a filled profile waiting for the search is discarded, else the new profile is dropped; either
       counts in DROPPED
   * - ``wear_ready`` low
     - the record waits; the refine holds its buffer, and later profiles may be dropped as above

Metal revision of the 100 MHz grade
-----------------------------------

The metal revision of the 100 MHz grade is the level ``sylph_rpe_100_meco``, first delivered in
release 1.4. It changes the error counters, STATUS and ID, and nothing else. The ports, their
timing, the stripe link, the wear stream, the ring protocol, the resets, the throughput and the
latency are those of the grade, and the base, its timing ECO and the grade keep the behaviour given
in the sections above. The end of the refine at the wear port (section Registers, STATUS bit 3)
changed the netlist and layout of every level. The metal revision is laid out anew from its own
RTL, as the grade is, and needs a full mask set (Sylph-RPE specification, section Metal revision of
the 100 MHz grade).

.. list-table::
   :header-rows: 1

   * - Register
     - Base, timing ECO and 100 MHz grade
     - Metal revision of the 100 MHz grade
   * - ID (0x000)
     - 0x52504501
     - 0x52504502
   * - STATUS (0x002) bit 4
     - reads 0
     - count full: reads 1 while any error counter holds 0x8000
   * - DROPPED, ORDER_ERR, INCOMPLETE, OVERRUN, RING_ERR (0x012 to 0x016)
     - count to 0xFFFF and wrap to 0
     - count to 0x8000 and hold there until a core reset
   * - PROFILES, RECORDS (0x010, 0x011)
     - count to 0xFFFF and wrap to 0
     - count to 0xFFFF and wrap to 0

Revision in ID
~~~~~~~~~~~~~~

Read ID. Its low byte gives the revision of the register behaviour, and bits 31:8 are the same in
every revision.

.. list-table::
   :header-rows: 1

   * - ID bits 7:0
     - Revision
   * - 0x01
     - base, timing ECO and 100 MHz grade
   * - 0x02
     - metal revision of the 100 MHz grade

Software that serves both revisions should read ID and take the error counters as wrapping for
0x01 and as holding for 0x02.

Error counters
~~~~~~~~~~~~~~

In the metal revision the five error counters (DROPPED, ORDER_ERR, INCOMPLETE, OVERRUN and RING_ERR)
count up to 32,768 (0x8000) and then hold. Each counter's bit 15 blocks its own event, so a full
counter ignores every further event until a core reset, and the other counters keep counting. A
value of 0x8000 therefore means 32,768 or more events since the last core reset, and any lower
value is the exact count.

PROFILES and RECORDS still wrap, because you use them by taking the difference of two reads, which
a wrap does not disturb as long as fewer than 65,536 profiles pass between the reads.

STATUS bit 4 (count full) reads 1 while any of the five error counters holds 0x8000, so one read of
STATUS tells you whether any of them has stopped counting. Since only a core reset takes a counter
out of 0x8000, the bit stays 1 until the next core reset. Bits 3:0 of STATUS are unchanged.

Only a core reset clears the counters and count full. Writes to the counters and to STATUS are
ignored, as in every revision, and a ring reset leaves them as they are. Note that a core reset also
stops the engine and loses every profile in it (section Resets), so CONTROL.run must be set again
afterwards.

A wrapped error counter can read low after a burst of errors and hide a fault, for example 3 after
65,539 points dropped for column order. A counter that holds at 0x8000 cannot hide one, because
0x8000 reads as 32,768 or more. The hold at 0x8000 rather than at 0xFFFF was chosen for the
metal-only change of release 1.4, and the revision keeps it because software that reads ID
0x52504502 expects it (Sylph-RPE specification, section Metal revision of the 100 MHz grade).

Where events meet on a counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter takes at most one event a cycle. These cases apply to each of the five error counters in
the metal revision.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - event while the counter holds 0x7FFF
     - counted. The counter holds 0x8000 from the next cycle, and count full reads 1 from then on.
   * - event while the counter holds 0x8000
     - blocked. The counter stays at 0x8000.
   * - event in the cycle in which a read samples the counter
     - the read returns the value before the event, as in every revision (section Where requests
       meet). An event at 0x7FFF is still counted, so that read returns 0x7FFF and the next returns
       0x8000. At 0x8000 the read returns 0x8000.
   * - event that takes a counter to 0x8000 in the cycle in which a read samples STATUS
     - if no other counter holds 0x8000, the read returns count full as 0, and the next read of
       STATUS returns 1
   * - events on several counters in the same cycle
     - each counter counts or holds by its own bit 15
   * - core reset while a counter counts or holds 0x8000
     - the counter returns to 0 and count full to 0 when the core logic clears, on the second
       ``core_clk`` edge after the pin falls. Reads during the reset get status reset. The counter
       counts again from 0 once the core leaves reset.
   * - ring reset while a counter counts or holds 0x8000
     - the counter and count full keep their values
   * - write to a counter or to STATUS
     - ignored
