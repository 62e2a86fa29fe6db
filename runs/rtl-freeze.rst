RTL freeze and its outline
==========================

The RTL is frozen as it stands since commit 3a45552 (LANES = 4, 67,035 cells after synthesis). From
the freeze on,
a change to ``rtl/`` needs a reason from a sign-off report, a review finding or a failing test, and the
layout uses the outline that ``make outline`` derives from the frozen netlist:

.. code-block:: text

    cells    67035 instances       764984 um2
    taps     60660 instances        75898 um2
    macros       8 instances      2276308 um2
    total                          3117189 um2
    core at 45%: 6927087 um2, 3223.5 x 2149.0 um
    core as laid out: 3226.4 x 2148.8 um (settings 3227.0 x 2152.0), 44.96% utilization

The runs of the trial netlist, through the whole sign-off, called for no further RTL change. The last
one set LANES to 4 after the first synthesis.

Clock skew on the larger core
-----------------------------

The first trial of a 45% outline (``freeze-outline-trial.rst``) failed the routed check on
``core_clk``, with the ``u_sig`` port-0 capture registers 0.497 ns after the mean arrival at ss. The
tree itself was balanced to 79 ps. The branch that feeds those registers leaves a buffer in the gap
west of ``u_sig`` and runs down to the edge channel under the macro, about 500 um. The global router
sent it east along the macro's top edge, down its east side and back along the edge channel, about
1,760 um on met3 and met4:

.. code-block:: text

    clkbuf_9_15__f_core_clk/X (clkbuf_16)  cap 0.327 pF  slew 0.501 ns  delay 0.575 ns
    clkbuf_leaf_237_core_clk/X (bufbuf_8)                               delay 0.634 ns
    u_sig.p0_rdata[24]$_DFFE_PP_/CLK       arrival 3.545 ns, mean 3.048 ns

The tree builder prices its wires as straight runs, so it padded that branch with a slow leaf
buffer and then lost the race to the detour. Evening out the tree on the global routes did not help
(the tree builder's own round was undone as worse). The global-route stage now holds every clock
net to 1.25 times its pin span plus 50 um, which routes the clock nets first. The same trial outline
then kept every register within 0.185 ns of the mean.

Placement density
-----------------

At a density target of 0.60 the placer packed the logic into the middle of the band, and left the
west and east ends near the calibration and distance banks empty. A target of 0.45, close to the
band's real fill, spreads the logic west to east along the data flow. The refiner's registers still
lie mostly just west of the distance banks (x from 1,883 to 2,582 um for the middle 80%, with the banks
from 2,488 um), so the region between the banks holds little logic.

Scan chain on a reset synchronizer
----------------------------------

The first whole sign-off of the frozen layout failed one crossing item:

.. code-block:: text

    FAIL  crossings    6 of 7 items passed
        fail reset/core_rst_n: core_rst_n to u_port_reset_sync.stage[0]: stage 1 of 2
        (u_port_reset_sync.stage[0]) must feed one flip-flop of its own clock and nothing else,
        and feeds scan_out[4], u_port_reset_sync.stage[1]

The stitching and the floorplan check both find the first stages of the synchronizers by name. The
pattern for the reset synchronizers, ``*.stage[0]*``, is a bracket expression in Tcl's string
match, so it matched ``stage0`` and never ``stage[0]``. Only the 15 ``stage1`` registers of the data
synchronizers were kept off the chain ends, and the new placement happened to end chain 4 on the
port reset synchronizer. With the brackets escaped, the stitching keeps all 18 first stages ahead of
their second stage, and the crossing check passes on the rebuilt layout. The floorplan check had
never been shown to fail on such a chain: ``make check-floorplan-chain-fault`` now moves
``u_core_reset_sync.stage[0]`` to the end of chain 0 in a copy of the placed layout and sees it
fail there, in CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - 3.03 x 2.02 mm, signed off
     - 3.219 x 2.146 mm, first trial
     - 3.227 x 2.152 mm, density 0.60
     - density 0.45 (4fa7871)
     - frozen (8f7d73c)
   * - Setup WNS at ss, router's extraction
     - +0.79 ns
     - +0.357 ns
     - +0.490 ns
     - +0.544 ns
     - +0.752 ns
   * - Hold WNS at ff, router's extraction
     - +0.062 ns
     - +0.042 ns
     - +0.046 ns
     - +0.053 ns
     - +0.041 ns
   * - ``core_clk`` registers from the mean at ss
     - 0.278 ns skew
     - 0.497 ns (fail)
     - 0.142 ns
     - 0.120 ns
     - 0.086 ns (skew 0.146 ns)
   * - SRAM clock pins from the mean at ss
     - not recorded
     - 0.312 ns
     - 0.394 ns
     - 0.175 ns
     - 0.155 ns
   * - Pins over 1.0 ns at ss
     - 74
     - 58
     - 3
     - 49
     - 79
   * - Routing DRC, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Every column comes from ``make check-routed`` and the final stage's report on its layout. The
stitching fix of 8f7d73c changed the chain order and with it the placement, which moved the figures
of the frozen layout against 4fa7871. On the layout of 4fa7871, ``signoff run --only
slack,electrical,clocks,routing,antenna`` passed with setup +0.650 ns and hold +0.046 ns. Its whole
sign-off was stopped once the crossing item above had failed. Of the checks that had reported by
then (all but placement, gate-level simulation, mutants and DRC), no other failed.

The spread placement has more pins over 1.0 ns at ss than the run at 0.60, on its longer wires. The
ECO's limit is 1,500 repairs, and every count stays far below it.

The whole sign-off of the frozen layout (``make signoff SIGNOFF_FLAGS=--record`` on 8f7d73c) passes:

.. code-block:: text

    figures: ... core_area_um2=6.933e+06 cell_area_um2=8.3918e+05 ... power_mw=157.24
        period_ns=11.111 setup_slack_ns=0.83252 hold_slack_ns=0.038444 ...
    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``signoff.csv`` and its verdict lines in ``excerpts/signoff-freeze.txt``.
