Integration
===========

The top module ``sylph_rpe`` holds the units, the eight memories, the two clock gates and the reset
synchronizers, and the muxes that share memory ports between units. It adds no function of its
own beyond these muxes. Every port is registered at its pin inside the unit that owns it, except
``wear_ready``, which drives the load enable of the wear output register.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
   * - ``u_stripe_rx``
     - ``rpe_stripe_rx``
     - ``core_clk``
   * - ``u_cal_mapper``
     - ``rpe_cal_mapper``
     - ``core_clk``
   * - ``u_resampler``
     - ``rpe_resampler``
     - ``core_clk``
   * - ``u_buffer_ctrl``
     - ``rpe_buffer_ctrl``
     - ``core_clk``
   * - ``u_corr_search``
     - ``rpe_corr_search`` with its ``rpe_corr_lane`` instances
     - ``core_clk``, lanes on the output of ``u_cg_lanes``
   * - ``u_gn_refiner``
     - ``rpe_gn_refiner`` with ``rpe_gn_solver`` and its arithmetic
     - ``core_clk``, datapath on the output of ``u_cg_refiner``
   * - ``u_wear_tx``
     - ``rpe_wear_tx``
     - ``core_clk``
   * - ``u_ring_node``
     - ``rpe_ring_node``
     - ``ring_clk``
   * - ``u_ring_cdc``
     - ``rpe_ring_cdc``
     - both
   * - ``u_regs``
     - ``rpe_regs``
     - ``core_clk``
   * - ``u_cal_even``, ``u_cal_odd``, ``u_prof0``, ``u_prof1``, ``u_prof2``, ``u_sig``,
       ``u_dist_even``, ``u_dist_odd``
     - ``rpe_sram_512x32``
     - ``core_clk``
   * - ``u_cg_lanes``, ``u_cg_refiner``
     - ``rpe_clock_gate``
     - ``core_clk``
   * - ``u_core_reset_sync``, ``u_port_reset_sync``, ``u_ring_reset_sync``
     - ``rpe_reset_sync``
     - ``core_clk``, ``core_clk``, ``ring_clk``

The clock gates take their enables from ``lanes_enable`` of the search and ``refiner_enable`` of
the refiner, and ``scan_en`` opens both through the gate cell's SCE pin. ``scan_out`` is tied low in
the RTL, because the scan chains are stitched after placement: twenty-two chains on ``core_clk`` and
two on ``ring_clk``.

Memory ports
------------

Each SRAM output goes only to the capture register inside ``rpe_sram_512x32``, placed beside the
macro. Every mux follows the capture registers or lies in front of the macro's inputs.

.. list-table::
   :header-rows: 1

   * - Memory
     - Port 0
     - Port 1
     - Read latency at the unit
   * - ``u_cal_even``, ``u_cal_odd``
     - mapper reads, or table access
     - mapper reads
     - 2 cycles
   * - ``u_prof0`` to ``u_prof2``
     - resampler writes to the buffer in fill state
     - search or refiner, by buffer state
     - 3 cycles
   * - ``u_sig``
     - table access
     - search reads
     - 2 cycles
   * - ``u_dist_even``, ``u_dist_odd``
     - refiner reads, or table access
     - refiner reads
     - 2 cycles

A unit presents an address from a register in cycle c, and the macro takes it at the end of c. The
word is in the capture register from cycle c + 2 and stays there until the next read of that port.
A write presented in cycle c takes effect at the end of c.

Profile buffers
~~~~~~~~~~~~~~~

Port 0 of a profile buffer is enabled for a resampler write when buffer control holds that buffer
in fill state (``write_active`` and ``write_buffer``). A write in the cycle of ``fill_close`` still
goes to the closing buffer, and the resampler presents no write after it.

Port 1 of the buffer in refine state takes the refiner's address and enable, and port 1 of the
buffer in search state the search's. A buffer in any other state has port 1 disabled. The read data
returns through one registered mux per reader. Its select is the reader's buffer number, delayed two
cycles so that it meets the capture register of the read it belongs to. This mux register adds the
third cycle of latency and keeps the mux and its wiring off the macro's output pins.

Table muxes
~~~~~~~~~~~

Port 0 of the calibration, signature and distance banks is shared with the register file's table
access. The mux select is the register file's table enable for that bank, which is itself a
register, so the unit's address register still reaches the macro in the cycle it is presented and
the unit's latency stays at 2 cycles. The register file reaches a table only while the engine is
stopped (CONTROL.run and STATUS.busy both 0), and the units read these ports only while a profile is
in the engine, so the two never meet. Port 0 write data and mask come from the register file alone.

Counters
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Event
   * - PROFILES
     - ``opened`` of buffer control, one per ``fill_open``
   * - RECORDS
     - ``record_sent`` of the wear output
   * - DROPPED
     - ``dropped`` of buffer control
   * - ORDER_ERR
     - ``order_drop`` of the receiver
   * - INCOMPLETE
     - ``pt_close`` with ``pt_incomplete``
   * - OVERRUN
     - ``fill_close`` with the overrun flag
   * - RING_ERR
     - malformed-packet events from the ring node

Resets
------

The block has two reset pins, ``core_rst_n`` and ``ring_rst_n``, both asserted low. Each is
synchronized to its own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Asserts
     - Releases
     - Clears
   * - ``rst_n``
     - ``u_core_reset_sync``
     - on the second ``core_clk`` edge after the pin falls
     - on the second edge after the pin rises
     - all core logic, including every register that drives an SRAM pin
   * - ``rst_port_n``
     - ``u_port_reset_sync``, and ``rst_n``
     - as soon as the pin falls
     - with ``rst_n``, or one edge after it
     - the ``stripe_credit`` and ``wear_valid`` port registers
   * - ring reset
     - ``u_ring_reset_sync``
     - as soon as the pin falls
     - on the second ``ring_clk`` edge after the pin rises
     - all ``ring_clk`` logic

The core reset asserts on a clock edge because an asynchronous clear could reach the address,
select and write enable registers of an SRAM at different times inside the macro's setup window,
and write a stored word. The port registers clear at once so that neither port offers a transfer
while the logic behind it is in reset. ``rst_port_n`` is the AND of its own synchronizer's output
and ``rst_n``, so it never releases before the core logic. In ``scan`` mode the reset synchronizers
are bypassed and the pins reach the flops directly.

Core reset alone
~~~~~~~~~~~~~~~~

All profiles in the engine are lost, the counters and registers return to their reset values, and
CONTROL.run is 0, so the engine stays stopped until the ring master sets it. The tables and the
profile buffers keep their contents, but the buffers hold nothing of use afterwards.

During the reset ``stripe_credit`` and ``wear_valid`` are low. Points offered during the reset get
no credit, and the receiver returns eight initial credits after it. A record cut by the reset is
not completed. The ring node keeps forwarding and answers its own requests with status reset, as the
ring section describes.

Ring reset alone
~~~~~~~~~~~~~~~~

The engine keeps running and no profile is lost. The ring node drops every request in flight with no
reply and ignores flits until it has seen an idle slot after the reset. ``ring_out_valid`` is low
during the reset. The core side of the crossing abandons the request it is serving, so a table write
in progress may be left with a leading part of its burst written.

Minimum lengths
~~~~~~~~~~~~~~~

``core_rst_n`` must stay low for at least 178 ns (17 ``core_clk`` cycles at 90 MHz, 18 at 100 MHz). The core logic
itself clears on the first edge of ``rst_n``. The time goes to the ring side, which must see the
core reset and clear its side of both FIFOs before the core side leaves reset and looks at the FIFO
pointers again. ``rpe_sync`` takes two ``ring_clk`` edges, a third when its first stage resolves
late, and the clear acts on the next edge, which makes four ring cycles or 160 ns. The core side
then waits three more edges before a crossed pointer can show it an entry.

``ring_rst_n`` must stay low for at least one ``ring_clk`` cycle (40 ns). The ring logic clears at
once. The synchronized ring reset stays low for two more ring cycles after the pin rises, and the
core side sees it within three ``core_clk`` edges and clears on the fourth, long before it ends.

When both resets are asserted together, each must meet its own minimum. Neither depends on the
order in which they are released.

Ports in reset
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Core reset
     - Ring reset
   * - stripe link
     - ``stripe_credit`` low, points get no credit
     - unaffected
   * - wear stream
     - ``wear_valid`` low
     - unaffected
   * - register ring
     - packets forwarded, own requests answered with status reset
     - ``ring_out_valid`` low, input ignored until an idle slot after the reset

Unit testbenches
----------------

The testbenches of this section run in the simulator and in Verilator from the repository root:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Covers
   * - ``tb/unit/buffer_ctrl_tb.sv``
     - rotation against the reference model, event by event, on vectors written by
       ``python3 model/test_buffer_ctrl.py --vectors DIR``
   * - ``tb/unit/ring_tb.sv``
     - packets, forwarding, malformed packets, both resets in each cycle of a transfer, also with
       the random-resolution synchronizer ``tb/unit/models/rpe_sync.sv``
   * - ``tb/unit/wear_tx_tb.sv``
     - one word a cycle, every word once and in order with random ``wear_ready``, and
       ``record_sent`` in exactly the cycle after each record's last take
