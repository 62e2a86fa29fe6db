Standalone hand-off SDC
=======================

Each revision of ``sylph_rpe`` hands off one SDC for each mode. Until this run those files were
copies of the project's constraints, which source the sign-off's helper (``/opt/signoff/sdc.tcl``)
and give every port delay as ``{*}[at_mean_arrival core_clk]``. The helper finds the reference
register only when the reader sets ``clock_tree_built`` first, and without it every port budget
moves by the clock insertion, about 2.9 ns on ``core_clk`` at ss_100C_1v60. The ECO's files also
read ``HOLD_UNCERTAINTY`` from the environment. A chip team holds neither the helper nor the
variables. This run writes the SDC files out so that each reads on its own, makes the hand-off SPEF
the same as the sign-off's, and reads every port back against the sign-off in both modes.

Parasitics
----------

The read-back of the run record "Hand-off views" found the hand-off SPEF giving 10 to 43 ps more
hold slack than the sign-off. The hand-off SPEF came from the router's extraction in the final
layout stage. The sign-off extracts in OpenROAD from the DEF, with the cut resistances of the kit's
technology LEF (``sky130_fd_sc_hd__nom.tlef``: mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4
0.38 ohm) set on the layers and ``define_process_corner -ext_model_index 0``. The platform's
technology LEF, which the flow reads, gives the cut layers no resistance, and the router's database
holds values of its own (via3 0.377 and via4 0.006 ohm).

Each way of extracting the base at ss_100C_1v60 (max RC) was compared with the sign-off's SPEF, net
by net, on each net's total capacitance and the sum of its resistors:

.. list-table::
   :header-rows: 1

   * - Extraction
     - Total capacitance
     - Total resistance
     - Capacitance per net, median
   * - Router, as in the flow (the old hand-off)
     - 841.0 pF (+7.6%)
     - -3.8%
     - +22.8%
   * - Router, with the kit's cut resistances and the process corner
     - 841.0 pF (+7.6%)
     - -2.9%
     - +22.8%
   * - OpenROAD, without cut resistances
     - 781.7 pF (equal)
     - +2.0% (+8.8% median per net)
     - equal
   * - OpenROAD, with the kit's cut resistances
     - 781.7 pF (equal)
     - equal
     - equal
   * - Sign-off
     - 781.7 pF
     - 9.82 Mohm summed
     -

At ff_n40C_1v95 the router's SPEF held 668.5 pF against the sign-off's 642.4 pF (+4.1%). The
kit's settings move the router's resistance but not its capacitance, which its own extractor
computes from the same rules file. The process corner changes nothing, because each rules file
holds one model. The hand-off SPEF of each corner is therefore now extracted by
``flow/extract.tcl`` in OpenROAD, from the DEF, with the cut resistances read from the kit's
technology LEF. The router keeps its own extraction for the figures of the final stage and of the
ECO (``build/flow/router``, ``build/eco/router``), which no view uses. All three base SPEF files are
byte-identical to the sign-off's (``build/signoff_full/parasitics``) apart from the header's date,
which the rule blanks so that the same layout gives the same file.

Constraints
-----------

``flow/handoff_sdc.tcl`` runs in OpenROAD on the routed DEF with the hand-off SPEF of both corners
loaded. It reads the mode's source SDC with ``clock_tree_built`` set, so that the helper picks for
each clock the register nearest the mean arrival at both corners together, and then writes the
source's text again with every ``{*}[at_mean_arrival CLOCK]`` replaced by ``-clock CLOCK
-reference_pin [get_pins {PIN}]``. The helper's ``source`` line gives way to ``set_propagated_clock
[all_clocks]`` and a comment with each reference and its arrival, and the environment override is
dropped. For the ECO the base's text is taken and each line under "ECO targets" is put into the
base's line that it overrides, so the files read ``set hold_uncertainty 0.06 ;# ECO target, 0.04 in
the base`` and ``set_max_transition 1.0 [current_design] ;# ECO target, 1.5 in the base``. The
first lines of each file name the script, the source files and the layout with its hash. The view
SDC, from which the Liberty is written, is the standalone ``func`` file without
``set_driving_cell``.

The sign-off loads one corner a session and picks its reference at that corner alone, so one
register serves both corners only within a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Revision, clock
     - Reference clock pin
     - ss_100C_1v60, from the mean
     - ff_n40C_1v95, from the mean
   * - base, ``core_clk``
     - ``u_resampler.emit_y[6]$_DFF_P_/CLK``
     - +1.7 ps
     - +4.3 ps
   * - base, ``ring_clk``
     - ``u_ring_cdc.u_request_fifo.storage[2][12]$_DFFE_PP_/CLK``
     - -0.2 ps
     - +0.3 ps
   * - ECO, ``core_clk``
     - ``u_resampler.emit_y[6]$_DFF_P_/CLK``
     - +1.8 ps
     - +4.3 ps
   * - ECO, ``ring_clk``
     - ``u_ring_cdc.u_reply_fifo.u_wr_gray_sync.stage1[0]$_DFF_PP0_/CLK``
     - -0.3 ps
     - +0.4 ps

Against the sign-off's own references, the base's ``core_clk`` reference is 4.5 ps later at its
late arrival and 4.0 ps at its early one at ff_n40C_1v95, which is the largest difference that the
read-back finds on a port.

Read-back
---------

``make read-views`` now runs three kinds of fresh OpenSTA session for each revision, mode and
corner:

1. A reference: the hand-off netlist with the sign-off's own SPEF and its resolved constraints
   (``timing/MODE/CORNER/effective.sdc``). Its worst setup and hold slack must equal the
   ``worst`` lines of the sign-off's ``sta.tsv``, and so must the slack of every endpoint of a
   ``slack`` line that starts or ends at a port (the least of that endpoint's lines), within
   0.01 ps. The sign-off writes its loads in fF, the unit of its own session, so the reference
   reads them so.
2. The block from its views alone: the kit's cell Liberty of the corner and the SRAM's, the
   netlist, the hand-off SPEF and the standalone SDC. ``source`` is refused in this session, an
   SDC that reads the environment fails, and neither ``clock_tree_built`` nor any other variable of
   the SDC is set before it. Every net with a load must have parasitics, the DEF must be
   the one of the sign-off report, and every data port's setup and hold slack must be within
   10 ps of the reference's.
3. In the ``func`` mode, the Liberty view in the wrapper, compared port by port with the block as
   before. The wrapper holds no register, so its copy of the SDC drops the reference pins.

In the base, every check passed:

.. code-block:: text

    PASS reference/setup: worst setup slack +0.683356 ns, sign-off +0.683356 ns
    PASS reference/hold: worst hold slack +0.282170 ns, sign-off +0.282170 ns
    PASS reference/ports: 458 endpoints of sign-off paths from or to a port, 0 not found (), largest difference +0.000002 ns (max at u_ring_node.in_valid$_DFF_PP0_/D)
    PASS layout: build/flow/15_finish.def 30baca15d7cf, sign-off sylph_rpe (PASS) of 30baca15d7cf in build/signoff_full/report.json
    PASS ports/func/ss_100C_1v60: 155 ports, largest setup difference +0.0017 ns (wear_data[4]), hold -0.0016 ns (stripe_credit), limit 0.010 ns; 0 over (), 0 timed on one side only (), 0 on one side only ()
    PASS ports/func/ff_n40C_1v95: 155 ports, largest setup difference -0.0045 ns (stripe_column[5]), hold +0.0040 ns (stripe_column[3]), limit 0.010 ns; 0 over (), 0 timed on one side only (), 0 on one side only ()

The shift mode times 156 ports (``scan_en`` too). Clock ports and the ports that a mode holds
constant are left out. At the functional ports the wrapper's differences are those of the run
record "Hand-off views" within 2 ps, ``wear_ready`` hold included (-33 ps at ss_100C_1v60). The
scan and reset ports still differ by about the insertion delay, as explained there.

``make read-views-fault`` now also reads the base with the source SDC, which still reads the
environment and sources the helper, and expects both failures besides the one for the missing
parasitics:

.. code-block:: text

    FAIL read: cannot read build/read-views/fault/sylph_rpe_slow.spef
    FAIL sdc: constraints/sylph_rpe_func.sdc reads the environment: if {[info exists ::env(HOLD_UNCERTAINTY)]} {
    FAIL sdc: cannot read constraints/sylph_rpe_func.sdc: Error: sylph_rpe_func.sdc, 38 sources /opt/signoff/sdc.tcl, which the views do not hold

Before and after
----------------

Largest difference of one port's slack from the sign-off's, in ps, over the data ports, with the
number of port checks over 10 ps in parentheses (of 310 in ``func`` and 312 in ``shift``). Before
is the old hand-off (the source SDC read with ``clock_tree_built`` set, and the router's SPEF),
read by a copy of the new script that allowed ``source``, against the same reference sessions. The
middle column reads the new SDC with the router's SPEF (base only).

.. list-table::
   :header-rows: 1

   * - Revision, mode, corner
     - Before: setup / hold
     - New SDC, old SPEF
     - After: setup / hold
   * - base, func, ss
     - +189.1 / -176.8 (199)
     - +189.1 / -177.1 (165)
     - +1.7 / -1.6 (0)
   * - base, func, ff
     - +101.6 / -87.8 (98)
     - +101.6 / -88.2 (105)
     - -4.5 / +4.0 (0)
   * - base, shift, ss
     - -236.4 / -176.8 (237)
     - -250.2 / -178.2 (207)
     - +1.7 / -1.6 (0)
   * - base, shift, ff
     - +103.3 / -94.6 (132)
     - +111.2 / -101.7 (138)
     - -4.5 / +4.0 (0)
   * - ECO, func, ss
     - +189.1 / -176.8 (203)
     -
     - +1.8 / -1.7 (0)
   * - ECO, func, ff
     - +101.5 / -87.8 (97)
     -
     - +4.5 / +4.1 (0)
   * - ECO, shift, ss
     - -236.2 / -176.8 (240)
     -
     - +1.8 / -1.7 (0)
   * - ECO, shift, ff
     - +103.3 / -94.6 (130)
     -
     - +4.5 / -4.1 (0)

The largest differences before were on ``scan_out[11]``, ``ring_out_data[10]`` and
``core_rst_n``. The new SDC alone changes little, and the parasitics made nearly all of the
difference. The ECO's before column is its old layout against its old sign-off, and the after
column its new layout against the partial sign-off below.

The layouts
-----------

``make views eco`` reran the final stage, because ``flow/write_views.tcl`` changed, in under a
minute. The base's DEF (``30baca15d7cf938a``), netlist and LEF came out byte-identical, its
figures in ``15_finish.log`` are unchanged, and its GDS, merged again from the same DEF, hashes
``ee9aae77444f3526`` as in the run record "Hand-off views".

The ECO script times the base with the base's hand-off SPEF, so it ran again on the sign-off's
parasitics, and its result changed. It now adds 87 cells instead of 83: 16 hold buffers instead of
13, 29 transition buffers instead of 33 (ten of the others in another size) and 42 antenna diodes
instead of 37. Its DEF is ``c63831fae5635ff8`` instead of ``be00d9b57b7f9155``. A second run gave
the same DEF, so the result is repeatable.

.. code-block:: text

    Pins over 1.0 ns before the ECO: 39
    Hold WNS before the ECO: slow 0.255, fast 0.020
    ECO cells in all: 87
    Pins over 1.0 ns after the ECO: 0
    Hold WNS after the ECO: slow 0.385, fast 0.068
    Setup WNS after the ECO: slow 0.600

The whole ECO sign-off in ``build/signoff_eco`` is therefore of the old layout, and ``make
read-views`` fails on the ECO, as it must: ``FAIL layout: build/eco/sylph_rpe_eco.def c63831fae563,
sign-off sylph_rpe_eco (PASS) of be00d9b57b7f``, and its reference sessions find 99 drivers without
parasitics in the old sign-off's SPEF. To check the new ECO's views, the sign-off's slack check
alone was run on the new layout (``signoff run signoff/sylph_rpe_eco.toml --only slack --out
build/signoff_eco_slack``, 281 s). It passed all 48 items, with +0.683 ns of setup slack at
ss_100C_1v60 and +0.063 ns of hold slack at ff_n40C_1v95 with the ECO's 60 ps (+0.046 ns on the old
layout). ``make read-views ECO_SIGNOFF_DIR=build/signoff_eco_slack`` then passed in every session of
both revisions.

Not run
-------

The new ECO layout has had no whole sign-off, so its DRC, LVS, antenna, equivalence, electrical
and clock checks, the routed check (``make check-eco``), the scan shift and ``eco-cells.csv`` were
not run on it. ``make check-routed`` and ``make groups`` now read the new base SPEF and were not
run again. The typical corner, the GDS and the LEF are built but not read back, and the wrapper
comparison covers the ``func`` mode only.
