Spare cells
===========

The 100 MHz grade ``sylph_rpe_100`` has not been taped out, so release 1.3 places spare-cell groups
for a metal-only change after its base layers are released (Sylph-RPE specification, section
Floorplan, Spare cells of the 100 MHz grade). ``flow/spares.tcl`` adds them at the end of the
timing-driven global placement, and only where the level's settings define a mix, so the base and
its ECO get none.

The grid
--------

The groups stand on a 200 um lattice over the rows, and on a 100 um lattice where the refiner, the
resampler or the register ring holds 90 or more registers in a lattice cell. The stage of the
released grade printed (``build/sylph_rpe_100/flow/8_place.log``):

.. code-block:: text

    Spare keep-outs: 8 SRAMs with a 5.0 um halo, read data pins with 40.0 um
    Spare points: 211, placed grid 104, ring 4, refiner 6, resampler 25, 9 moved up to 20.0 um, 72 dropped on SRAMs or keep-outs
    Spare groups: 139 with 17 cells each (278 flip-flops in all), 19305 um2, 2.14% of 904010 um2 of standard cells

The plan asked for about 100 groups in about 2% of the cell area. The 200 um lattice alone leaves
104 groups once the SRAMs and the keep-outs beside their read data are taken out, so the 35 points
of the three denser regions take the count to 139. A threshold of 100 registers would give about
116 groups and leave the register ring with a single dense point, and 120 would give no denser
region at all. The threshold was kept at 90 for the ring's sake, at 2.1% of the cell area.

.. image:: sylph_rpe_100-spares.png
   :width: 100%

The picture is ``make LEVEL=sylph_rpe_100 spares-picture`` on the placed layout, with the spare
cells in yellow. ``make LEVEL=sylph_rpe_100 spare-cells-routed`` writes the groups of the routed
layout, with their positions and cells, to ``runs/sylph_rpe_100-spare-cells.csv``.

Legalization and tie cells
--------------------------

The cells are placed as PLACED, not FIXED, so detailed placement legalizes them with the padding of
one site on each side of ``conb_1`` that the flow uses everywhere. ``make LEVEL=sylph_rpe_100
spare-cells`` on the placed layout:

.. code-block:: text

    Groups: 139, spare cells: 2363, largest group outline 28.52 x 21.76 um
    Tie cells: 139, with a cell in a neighbouring site: 0
    Moved since build/sylph_rpe_100/flow/9_repair.def: 961 of 2363 spare cells, mean 2.88 um of those, largest 11.00 um (spare_12_14_buf1)
    PASS spare cells

Repair and legalization behind the clock tree move some spare cells again, but none is removed or
resized. On the routed layout of the release (``make LEVEL=sylph_rpe_100 spare-cells-routed``):

.. code-block:: text

    Groups: 139, spare cells: 2363, largest group outline 35.42 x 24.48 um
    Tie cells: 139, with a cell in a neighbouring site: 0
    Moved since build/sylph_rpe_100/flow/10_detail_place.def: 300 of 2363 spare cells, mean 3.18 um of those, largest 18.78 um (spare_10_30_oai0)
    PASS spare cells

Before the grid was placed, one group was checked alone (``make spares-drc``). It is placed in a
block of ten rows with the flow's taps and padding, legalized and filled as the final stage does,
merged to GDS and run through the kit's KLayout deck ``sky130A_mr.drc`` with the sign-off's options:
no error in 236 rules. Without fill cells the same group shows nine ``nwell.2a`` errors in the gaps,
so the check fills as the flow does. The failing case puts the tie cell between an ``o21ai_0`` and
an ``and3_1`` with no padding: the deck reports ``npc.2`` twice and the free-site count fails.

How the checks take them
------------------------

* Scan. The flip-flops are added after the scan swap and the stitch, so they stay
  ``sky130_fd_sc_hd__dfrtp_1`` and off the chains. The floorplan check counts them apart:
  ``PASS spare_flip_flops: 278 spare flip-flops, 0 of them scan flip-flops or in a chain``.
* Clock. The flip-flops' clock pins join ``core_clk``, and the tree builder hung them on leaves of
  the tree. They are clocked registers with a tied D, so the sign-off's timing checks take them as
  any register. The early sign-off on the placed layout (``make LEVEL=sylph_rpe_100 early``) passed
  its constraint checks with them.
* Repair. The logic spares are ``dont_touch``, and the routed layout holds every spare cell of the
  placed one at its own size.
* Equivalence. The spare cells drive nothing, and the placed netlist is equivalent to the RTL
  (``make LEVEL=sylph_rpe_100 equivalence``).

Before the release, the sign-off was run on the routed layout with the spare cells in, every check
but the testbench's and DRC in one run (``so_trial2``) and LVS and DRC in another (``so_trial3``).
None of the checks needed an ``[[allow]]`` entry or a pending row for the spare cells:

* ``size`` counts 65,186 cells against the 72,000 planned, buffers and ties aside.
* ``structure`` finds no unread input, undriven net, constant output or fighting drivers. The
  spare cells' inputs are driven by their tie cells, and an open output is no net.
* ``rtl`` and ``equiv`` compare the 15,279 registers of the RTL and of the synthesized netlist, and
  prove all outputs and macro inputs equal. The spare flip-flops drive nothing, so they are not
  compare points.
* ``constrained``, ``slack`` and ``clocks`` take the spare flip-flops as clocked registers on
  ``core_clk``. The clock checks judge 15,557 register clock pins, the 15,279 scan flip-flops and
  the 278 spare ones, and the 16 SRAM clock pins in the ``func`` mode.
* ``lvs`` passes, with the spare cells in the GDS and in the database.

The whole sign-off of the grade in the release run passed with them (run record "Release 1.3").

What was not checked
--------------------

* The spare cells' power was not measured apart. The 278 flip-flops take about 0.04 pJ a cycle at
  their clock pins, about 1.1 mW at 100 MHz.
* No metal-only change was tried with the spares.
