Register ring
=============

The register ring node lets the ring master read and write the registers and load the tables. It
consists of three modules:

* ``rpe_ring_node`` runs on ``ring_clk``. It takes the flits at the south pins, keeps the packets
  that are requests to this node, passes every other packet on, and sends the replies.
* ``rpe_ring_cdc`` holds two asynchronous FIFOs (``rpe_async_fifo``), one for requests from the
  ring to the core and one for replies back, and brings each domain's reset into the other.
* ``rpe_regs`` runs on ``core_clk``. It holds the registers and counters, serves each request word
  by word and drives port 0 of the table memories.

The packet and header formats, the registers and the tables are given in the interface document
(Sylph-RPE interface, Register ring and Registers). This section describes how the node handles
them.

Receiving packets
-----------------

``ring_in_valid`` and ``ring_in_data`` are registered at the pins. The node looks at the first flit
after an idle slot as a header. A read or write request with node id 5 is this node's own. Every
other packet, a request to another node or a reply of any kind, is forwarded.

An own request is stored as it arrives: kind, tag and word count from the header, the address flit,
and for a write each data word in a 16-word buffer. The packet ends at the next idle slot. Its
length must then be exactly 2 flits for a read and 2 + 2n flits for a write of n words. A packet of
any other length is discarded with no reply and counted in RING_ERR, so a write takes effect only
once its last flit has arrived. Flits beyond the 34th are not stored.

The node serves one request at a time. An own request that arrives while the previous one has not
yet been answered is discarded with no reply and is not counted. The ring master keeps at most one
request outstanding, so this happens only when the master breaks that rule.

Serving a request
-----------------

After a good request the node pushes a command entry into the request FIFO, followed for a write by
one entry per data word. ``rpe_regs`` takes the command and checks the whole address range first.
It then answers with one status entry in the reply FIFO and, for a good read, one entry per word.
For a write it consumes every data word before it sends its status entry, so the reply leaves only
after all words are written. The node collects the reply in the same 16-word buffer and sends it
once it is complete, so a reply packet is never cut short by a slow or reset core.

.. list-table::
   :header-rows: 1

   * - FIFO entry
     - Bits
     - Contents
   * - request command
     - 33
     - bit 32 set, bit 31 write, bits 19:16 word count - 1, bits 15:0 the address flit
   * - request data
     - 33
     - bit 32 clear, bits 31:0 one write word
   * - reply status
     - 32
     - bits 1:0 the reply status
   * - reply data
     - 32
     - one read word

The status is chosen in this order: bad address, then busy, then ok.

.. list-table::
   :header-rows: 1

   * - Status
     - When
   * - bad address (3)
     - space above 3, address bits 11:10 not zero, or any word of the burst outside the space
       (registers 0x000 to 0x009 and 0x010 to 0x016, calibration and distance 0 to 1,023,
       signature 0 to 511)
   * - busy (1)
     - a table space while CONTROL.run is 1 or STATUS.busy is 1
   * - reset (2)
     - the core was in reset while the request was served
   * - ok (0)
     - otherwise

A refused write consumes its data words and changes nothing. Register accesses are served at any
time. A read of a register takes it in the cycle of the read, and a written register takes its new
value in the next cycle.

Table access
~~~~~~~~~~~~

A calibration or distance node index r x 32 + c is stored in bank r[0] (``u_cal_even`` or
``u_cal_odd``, ``u_dist_even`` or ``u_dist_odd``) at address (r >> 1) x 32 + c, and a signature
sample at its own index in ``u_sig``. ``rpe_regs`` drives the banks' port 0 through the top's table
mux, one word per cycle for writes. A read presents its address in cycle c and takes the word from
the bank's capture register in cycle c + 2. The engine cannot start while a table access is served,
because CONTROL.run can be written only by a later request.

Sending packets
---------------

``ring_out_valid`` and ``ring_out_data`` come straight from registers. Forwarded packets pass
through a holding register and a forward buffer of 34 flits, and leave with one idle slot after
each. Since the input already has at least one idle slot between packets, forwarding never falls
behind and never reorders packets. A forwarded packet takes four ring cycles from pin to pin.

The node's own reply goes out at a packet boundary, and only when the forward buffer and the holding
register are empty. Packets that arrive while the reply is sent wait in the forward buffer. A reply
is at most 33 flits and one idle slot, so at most 34 flits arrive during it, which the buffer holds.
Forwarded packets then follow the reply, in their order of arrival.

A reply waits as long as forwarded packets keep the buffer from emptying. That needs more than one
idle slot between some packets upstream. On a ring loaded with back-to-back packets separated by a
single idle slot, the reply waits until the traffic thins.

Clock-domain crossing
---------------------

Each FIFO is four entries deep, with three-bit Gray pointers. The write pointer crosses to the
reading side, and the read pointer to the writing side, through ``rpe_sync`` and one further
register. The FIFO words themselves are read only where the crossed pointer shows them written.

Each side of a FIFO is cleared by its own reset and by the other domain's reset, brought in through
``rpe_sync``. The clear acts on the side's own clock edge, sets both of its pointers to zero and
abandons any push or pop in progress. A reset moves the reset side's pointer to zero at once, and
the jump reaches the other side as a change of several pointer bits. The extra register on each
crossed pointer makes the clear arrive no later than that jump, so the live side never reads a
half-changed pointer as an entry.

``rpe_ring_cdc`` also brings malformed-packet events to the core as a toggle. The ring side clears
the toggle during its own reset and while the core is in reset, and the core side ignores it while
the ring is in reset, so neither reset is counted as an event.

Resets
------

A core reset alone leaves the ring node running. Packets are forwarded as before, and the node
answers every own request with status reset (the header alone). A request already being served when
the core reset arrives is abandoned on the ring side and also answered with status reset. A read
reply that was already complete in the node before the reset is sent as it is. After the core
reset, requests are served again within three ring cycles of the core's internal reset release.

A ring reset alone clears the node, drops every request in flight with no reply and discards the
flits that arrive during the reset. The core side clears its FIFO sides, abandons the request it is
serving and sends no reply until the ring side is out of reset. After its reset the node takes a
header only after it has sampled an idle slot, so it never starts in the middle of a packet. A packet
whose first flit arrives before that is lost, with no reply, and the master must repeat it.

The core settings and counters are cleared only by the core reset. The tables keep their contents
through both resets. The minimum length of each reset is given in the integration section.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - own reply ready while packets are being forwarded
     - the reply waits for the next packet boundary with the forward buffer empty
   * - packets arrive while the own reply is sent
     - buffered and sent after the reply, in order, none lost
   * - second own request before the reply to the first
     - discarded, no reply, not counted
   * - request of wrong length
     - discarded, no reply, counted in RING_ERR
   * - table access while the engine runs or is busy
     - status busy, nothing written or read
   * - table access with a bad address while the engine runs
     - status bad address
   * - register write while the engine runs
     - written; each unit takes a setting at its own sampling point, given in its section
   * - counter event in the cycle of a counter read
     - the read returns the value before the event, and the event is counted
   * - core reset while a write is served
     - status reset. Any leading part of the burst may have been written, every written word at its
       own address, and nothing else changes.
   * - core reset while a read is served
     - status reset, or the complete reply if it was already collected
   * - ring reset while a request is received
     - request lost, no reply, nothing written
   * - ring reset after a write request's last flit
     - no reply. Any leading part of the burst may have been written, as for a core reset.
   * - request in the first ring cycles after a ring reset
     - lost with no reply until the node has seen an idle slot

Ports
-----

``rpe_ring_node``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ring clock, ring reset (asserts at once, releases on a clock edge)
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - south pins in
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - south pins out
   * - ``req_push``, ``req_data``, ``req_full``
     - out, out, in
     - 1, 33, 1
     - request FIFO, ring side
   * - ``rsp_pop``, ``rsp_data``, ``rsp_empty``
     - out, in, in
     - 1, 32, 1
     - reply FIFO, ring side
   * - ``core_in_reset``
     - in
     - 1
     - the core reset, synchronized to ``ring_clk``
   * - ``packet_error``
     - out
     - 1
     - a request of wrong length was discarded

``rpe_regs``:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock and core reset
   * - ``req_pop``, ``req_data``, ``req_empty``
     - out, in, in
     - 1, 33, 1
     - request FIFO, core side
   * - ``rsp_push``, ``rsp_data``, ``rsp_full``
     - out, out, in
     - 1, 32, 1
     - reply FIFO, core side
   * - ``ring_in_reset``, ``ring_error``
     - in
     - 1, 1
     - the ring reset and malformed-packet events, synchronized to ``core_clk``
   * - ``settings``, ``run``
     - out
     - ``settings_t``, 1
     - register values for the units. ``settings.n_min`` is N_MIN raised to 3.
   * - ``status``
     - in
     - 4
     - STATUS from buffer control
   * - ``count_*``
     - in
     - 1 each
     - one-cycle counter events (profile, record, dropped, order, incomplete, overrun)
   * - ``table_en``
     - out
     - 5
     - port 0 enable of calibration even and odd, signature, distance even and odd
   * - ``table_we``, ``table_addr``, ``table_wdata``
     - out
     - 1, 9, 32
     - port 0 write enable, address and data, shared by the five banks
   * - ``table_rdata``
     - in
     - 5 x 32
     - port 0 capture registers of the five banks

Testbench
---------

``tb/unit/ring_tb.sv`` runs the node, the crossing and the register file with five table banks,
on asynchronous clocks of 40 ns and 11.111 ns. It checks register reads and writes, bursts, the
read-only and bad-address cases, table bursts at the ends of each table, busy while running or
busy, forwarding of foreign packets around a 33-flit reply, with random gaps and with 34-flit
packets arriving as the reply starts (the forward buffer reaches 33 flits), and short and long
packets against RING_ERR. It asserts a ring reset in each slot of a table write and in the slots
after it, once with the master restarting in the first ring cycle after the reset and once with the
rest of the packet still arriving from upstream. The packet ends with a well-formed write to a
canary word that the node must never take for a request. It asserts a core reset in each of 120
cycles around a 16-word table write and in each of 160 cycles around a 16-word read, and checks
that every reply is whole and that a table holds its old words or a leading part of the new ones.
It also checks requests during a core reset, the first access after it, and both resets together.
Every reset is held for its minimum length.

Run the testbench a second time with ``tb/unit/models/rpe_sync.sv`` in place of ``rtl/rpe_sync.sv``.
That model lets each changing bit take two or three edges at random, as a first stage that resolves
late does, so a reset and a pointer jump reach the other side in either order. Without the extra
register on the crossed pointers this run fails.
