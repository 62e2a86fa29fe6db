Scan shift through every chain
==============================

The routed netlist of ``make views`` (RTL commit 3a45552, LANES=4) holds 14,587 scan flip-flops in
24 chains. ``make scan-shift`` first traces every chain in that netlist, from ``scan_out`` back
through buffers and inverters to ``scan_in``, and then shifts a pattern through all 24 chains at
once in the simulator with the PDK's functional cell models and no timing. Every flip-flop starts
at X. ``scan_mode`` and ``scan_en`` are held at 1, both resets are released, and both clocks run at
40 ns (``ring_clk`` 13 ns behind ``core_clk``).

Each chain gets a 10-bit marker (1110, its chain number in five bits, 0) followed by 0011 repeated,
764 bits in all, which is 64 more than the longest chain. The testbench takes as the chain's length
the number of cycles of its own clock after which the whole pattern follows in order at
``scan_out``. That length must equal the traced number of flip-flops and be at most 1,000. Where no
such cycle exists, the marker tells which chain's pattern arrived, and when. Once every chain is full
of pattern bits, ``ring_clk`` stops for five cycles, so that a chain that mixes the two clocks drops
or repeats bits. The trace also fails a chain that starts anywhere but its own
``scan_in``, holds a flip-flop on the other clock or on a falling edge, or leaves a scan flip-flop
out.

The run was made with ``make -o build/views/sylph_rpe.v scan-shift scan-shift-fault``, because a
whole sign-off was reading the same build at the time and the netlist had to stay as it was.

Results
-------

Every chain passed in the trace and in the simulation:

.. code-block:: text

    PASS all 14587 scan flip-flops on a chain
    PASS scan trace
    scan shift: 24 chains, 764-bit pattern, 1464 cycles of 40 ns on each clock
    scan shift: ring_clk paused for 5 cycles after cycle 700
    PASS chain 22:  700 flip-flops on ring_clk, 764 bits in order
    PASS scan shift: 24 chains

=====  ==========  ==========================  =========================
Chain  Clock       Flip-flops in the netlist   Shift length in cycles
=====  ==========  ==========================  =========================
0      core_clk    600                         600
1      core_clk    599                         599
2      core_clk    599                         599
3      core_clk    600                         600
4      core_clk    599                         599
5      core_clk    599                         599
6      core_clk    600                         600
7      core_clk    600                         600
8      core_clk    600                         600
9      core_clk    599                         599
10     core_clk    600                         600
11     core_clk    599                         599
12     core_clk    599                         599
13     core_clk    599                         599
14     core_clk    599                         599
15     core_clk    600                         600
16     core_clk    599                         599
17     core_clk    599                         599
18     core_clk    600                         600
19     core_clk    599                         599
20     core_clk    600                         600
21     core_clk    600                         600
22     ring_clk    700                         700
23     ring_clk    699                         699
=====  ==========  ==========================  =========================

The lengths agree with the stitching stage's log and with the floorplan check of the placed layout,
so routing and repair left the chains as they were stitched. The target took 9 s: the trace reads
the 12 MB netlist in about 8 s, and the simulation takes under 1 s on 4 threads in 260 MB.

The same testbench and table were run once by hand in Verilator 5.046, in two states with random
start values (``--x-initial unique`` and ``+verilator+rand+reset+2``). All 24 chains passed with the
same lengths. Its build took 10 minutes, against under a second here, so the make target stays with
the four-state run.

Failing demonstration
---------------------

``make scan-shift-fault`` writes a copy of the netlist with ``scan_in[7]`` tied low and with the scan
inputs of two flip-flops exchanged, the 200th of chain 3 and the 400th of chain 4 (counted from
``scan_in``). The target passes only when the run fails and names those three chains:

.. code-block:: text

    FAIL chain  3:  800 flip-flops on core_clk, starts at port scan_in[4]
    FAIL chain  4:  399 flip-flops on core_clk, starts at port scan_in[3]
    FAIL chain  7:  600 flip-flops on core_clk, starts at constant 0
    FAIL scan trace: 3 items
    FAIL chain  3: marker of chain 4 after 800 core_clk cycles
    FAIL chain  4: marker of chain 3 after 399 core_clk cycles
    FAIL chain  7: no marker at scan_out within 1664 core_clk cycles, last bit 0

.. list-table::
   :header-rows: 1

   * - Chain
     - Unchanged netlist
     - Faulty copy
   * - 3
     - 600 flip-flops, own marker after 600 cycles
     - 800 flip-flops from ``scan_in[4]``, marker of chain 4 after 800 cycles
   * - 4
     - 599 flip-flops, own marker after 599 cycles
     - 399 flip-flops from ``scan_in[3]``, marker of chain 3 after 399 cycles
   * - 7
     - 600 flip-flops, own marker after 600 cycles
     - no marker, output held at 0
   * - Other 21
     - pass
     - pass

The pause of ``ring_clk`` was tried once by hand on another copy, in which a ``ring_clk`` flip-flop of
chain 22 (``u_ring_cdc.u_request_fifo.storage[2][10]``) was moved into chain 0 between two
``core_clk`` flip-flops. The trace reported chain 0 as clocked by both clocks. In the simulation the
marker still arrived after 600 core cycles for 601 flip-flops, because the ring flip-flop captures
13 ns after the core edge and adds no cycle, and only the pause gave the fault away:

.. code-block:: text

    FAIL chain  0:  601 flip-flops on core_clk, clocked by core_clk and ring_clk where core_clk is planned
    FAIL chain  0: marker after 600 core_clk cycles, 601 flip-flops traced, 2 of 763 bits differ (first 402)

That copy is not kept as a make target.

Not checked
-----------

The simulation has no timing (zero-delay cell models without their specify blocks), so hold on the
chains is left to the shift mode of the sign-off's timing. Capture with ``scan_en`` at 0 and the
reset bypass under ``scan_mode`` are not exercised, and nothing checks that the SRAMs stay
deselected. The expected lengths come from a trace of the same netlist, so a fault that keeps every
chain whole, such as two flip-flops of one chain exchanged, passes. The run covers the routed
netlist only. The ECO netlist does not exist yet and will need the same run.
