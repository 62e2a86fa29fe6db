Hand-off views
==============

Both revisions of ``sylph_rpe`` go to chip integration as a set of views that ``make`` builds, the
base in ``build/views`` and the timing ECO in ``build/eco``. Until this run each revision had one
SDC, a copy of the functional constraints, so the ``shift`` mode that sign-off times was missing
from the hand-off. Each mode now has a file of its own. This record lists the views and reads them
back in fresh timer sessions, as the chip team reads them, with ``make read-views``.

Views
-----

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

Each Liberty file is written by ``flow/views.tcl`` in a session of its own, with only that corner's
cell library and the SRAM's view loaded, so that the fast view cannot take the slow delays. The log
beside each view shows the two libraries that its session read, for the base's fast view::

    read /opt/pdk/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
    read build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

The SPEF files come from the router's extraction in the final layout stage. The ECO's SDC files are
the base's mode files with the ECO's targets appended (hold uncertainty 0.06 ns, maximum transition
1.0 ns), because the files in ``eco/`` source the base's by a path inside the checkout. The ECO's
LEF is byte-identical to the base's, since the ECO froze pins and outline. The folders also hold the
writers' logs and ``sylph_rpe_view.sdc`` and ``sylph_rpe_eco_view.sdc``, the ``func`` constraints
without ``set_driving_cell`` from which the Liberty is written. These are not hand-off files.

Note that both SDC files of each revision source the sign-off's port-budget helper
(``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival`` makes every port delay count from the mean clock
arrival at the block's registers. The helper finds those registers only when the Tcl variable
``clock_tree_built`` is 1 and parasitics are loaded, so you must set it before ``read_sdc``.
Otherwise the port delays count from the clock's edge at the pin, and every budget moves by the
block's insertion delay, about 3.0 ns on ``core_clk`` at ss_100C_1v60.

Read-back
---------

``make read-views`` runs ``flow/read_views.tcl`` in OpenSTA, one session for each revision, corner and
step:

1. The kit's Liberty at ss_100C_1v60 or ff_n40C_1v95, the run-time copy of the SRAM's view
   (``build/kit``), the netlist, the SPEF of that corner and the ``func`` SDC. The script checks that
   every net with a load has parasitics, reports the worst setup and hold slack and compares them
   with the sign-off report of the same layout, whose input hash of the DEF must match.
2. The block's Liberty of that corner as the cell ``u_rpe`` in the wrapper
   ``tests/views/sylph_rpe_wrapper.v``, whose ports take the same ``func`` SDC. The script compares
   every port's setup and hold slack with the netlist's of step 1.

A file that cannot be read fails the run, and so does a sign-off report of another layout, a missing
sign-off figure, an unannotated net or a port that the view does not time. ``make read-views-fault``
reads the base netlist without its parasitics and expects the failure::

    Reading build/read-views/fault/sylph_rpe.v
    FAIL read: cannot read build/read-views/fault/sylph_rpe_slow.spef

In every session the parasitics covered every net with a load. The timer leaves the 75 tie-cell
nets without parasitics, and 132 outputs drive no load (unused SRAM data and adder carries).

Netlist against the sign-off
----------------------------

The sign-off reports are those of the whole sign-off of each revision, both ``SIGNOFF PASS``, which
a build of the main line made on the same layouts. Their input hashes of the DEF match the
read-back's (``30baca15d7cf`` for the base, ``be00d9b57b7f`` for the ECO), and ``make read-views``
took them through ``SIGNOFF_REPORT`` and ``ECO_SIGNOFF_REPORT``, which otherwise name
``build/signoff_full/report.json`` and ``build/signoff_eco/report.json``. It passed, with these
figures:

.. list-table::
   :header-rows: 1

   * - Revision
     - Corner
     - Check
     - Read back
     - Sign-off
     - Difference
   * - base
     - ss_100C_1v60
     - setup
     - +0.601 ns
     - +0.683 ns
     - -0.083 ns
   * - base
     - ss_100C_1v60
     - hold
     - +0.309 ns
     - +0.282 ns
     - +0.027 ns
   * - base
     - ff_n40C_1v95
     - setup
     - +2.868 ns
     - +2.876 ns
     - -0.008 ns
   * - base
     - ff_n40C_1v95
     - hold
     - +0.056 ns
     - +0.046 ns
     - +0.010 ns
   * - ECO
     - ss_100C_1v60
     - setup
     - +0.601 ns
     - +0.683 ns
     - -0.083 ns
   * - ECO
     - ss_100C_1v60
     - hold
     - +0.362 ns
     - +0.319 ns
     - +0.043 ns
   * - ECO
     - ff_n40C_1v95
     - setup
     - +2.868 ns
     - +2.876 ns
     - -0.008 ns
   * - ECO
     - ff_n40C_1v95
     - hold
     - +0.063 ns
     - +0.046 ns
     - +0.017 ns

The read-back and the sign-off find the same worst paths, and they differ in the parasitics. The
hand-off SPEF comes from the router's extraction. Sign-off extracts its own from the same layout
and rules files, with resistances of its own for each via cut, and its nets are lighter in all
(781.7 pF at ss_100C_1v60 and 642.4 pF at ff_n40C_1v95, against 841.0 pF and 668.5 pF in the
hand-off SPEF of the base).

The worst setup path runs from ``u_gn_refiner.u_interp_grad_z.low_part_low[5]`` to
``u_gn_refiner.u_interp_grad_z.top[16]`` in both revisions. Its data path takes 9.695 ns with the
hand-off SPEF and 9.612 ns at sign-off, because its nets carry 5 to 8% more capacitance in the
hand-off SPEF, so the read-back is 83 ps pessimistic. The clock arrives about 90 ps earlier at both
of its registers with the hand-off SPEF, which cancels.

The worst hold path at both corners runs from a ring input into its port register
(``ring_in_data[10]`` in the base, ``ring_in_data[6]`` in the ECO). With the hand-off SPEF the ring
clock reaches the port register earlier than at sign-off by more than it reaches the reference
register (in the base at ss_100C_1v60, 42 ps against 29 ps), and the input's data path is 12 ps
slower. The read-back is therefore optimistic for hold, by 10 to 17 ps at ff_n40C_1v95 and by up to
43 ps at ss_100C_1v60. Take the sign-off's hold slack (+0.046 ns at ff_n40C_1v95 in both revisions)
as the block's margin, not a figure timed with the hand-off SPEF. Handing off the sign-off's own
parasitics, or extracting with the same cut resistances, could remove the difference, but it changes
the SPEF files, which this run had to keep as they were.

Timing view in a wrapper
------------------------

The wrapper holds no register, so the helper finds none, and the port delays count from the
clock's edge at the wrapper's port. The block's count from the reference register that
``at_mean_arrival`` picks, at its late arrival for setup and its early arrival for hold. The script
therefore shifts the view's slack by that arrival before the comparison:

.. list-table::
   :header-rows: 1

   * - Corner, both revisions
     - ``core_clk`` reference arrival, late and early
     - ``ring_clk`` reference arrival, late and early
   * - ss_100C_1v60
     - 2.988, 2.703 ns
     - 1.411, 1.277 ns
   * - ff_n40C_1v95
     - 1.121, 1.015 ns
     - 0.540, 0.489 ns

Without the shift the view's setup slack reads about 3.0 ns more than the block's at the
``core_clk`` inputs at ss_100C_1v60, and about 3.0 ns less at the outputs. A chip team that times
the view at the top must count the port budgets from the same reference. In a top whose tree is
balanced to the view's clock insertion (its ``min_clock_tree_path`` and ``max_clock_tree_path``
arcs), the registers on the other side of each port are clocked at that reference already.

The SDC's 5% derates stay on in the wrapper. The view's delay arcs (clock to output) are written
without the derate, while its setup and hold arcs carry it. With the derates taken off in a first
trial, ``wear_data[13]`` left the view 3.93 ns after the clock at max and 3.72 ns at min, against
4.12 ns and 3.54 ns in the block's derated path from its clock pin, so the view's outputs read about
0.2 ns optimistic for setup and for hold at ss_100C_1v60. A top must derate the block's cell as the
block's SDC does.

Worst slack of each port group, block against view, with the view shifted as above (``make
read-views``):

.. list-table:: Base revision, slack in ns
   :header-rows: 1

   * - Ports
     - Check
     - ss block
     - ss view
     - ss difference
     - ff block
     - ff view
     - ff difference
   * - stripe link inputs
     - setup
     - +1.416
     - +1.419
     - +0.002
     - +2.868
     - +2.868
     - +0.001
   * - stripe link inputs
     - hold
     - +0.388
     - +0.384
     - -0.004
     - +0.086
     - +0.085
     - -0.001
   * - stripe credit
     - setup
     - +1.587
     - +1.580
     - -0.007
     - +2.896
     - +2.894
     - -0.001
   * - stripe credit
     - hold
     - +1.522
     - +1.525
     - +0.003
     - +0.486
     - +0.487
     - +0.000
   * - wear ready
     - setup
     - +1.114
     - +1.117
     - +0.003
     - +4.292
     - +4.293
     - +0.000
   * - wear ready
     - hold
     - +1.041
     - +1.008
     - -0.033
     - +0.327
     - +0.317
     - -0.010
   * - wear stream outputs
     - setup
     - +4.222
     - +4.216
     - -0.006
     - +5.301
     - +5.300
     - -0.001
   * - wear stream outputs
     - hold
     - +0.922
     - +0.925
     - +0.003
     - +0.255
     - +0.255
     - +0.000
   * - ring inputs
     - setup
     - +18.061
     - +18.063
     - +0.002
     - +19.167
     - +19.167
     - +0.000
   * - ring inputs
     - hold
     - +0.309
     - +0.307
     - -0.002
     - +0.056
     - +0.055
     - -0.001
   * - ring outputs
     - setup
     - +17.085
     - +17.079
     - -0.007
     - +18.817
     - +18.816
     - -0.001
   * - ring outputs
     - hold
     - +1.701
     - +1.700
     - -0.000
     - +0.501
     - +0.501
     - -0.000
   * - reset inputs
     - setup
     - +7.995
     - +10.166
     - +2.170
     - +10.079
     - +10.779
     - +0.700
   * - scan inputs
     - setup
     - +7.903
     - +10.482
     - +2.579
     - +10.028
     - +10.986
     - +0.958
   * - scan outputs
     - setup
     - +6.747
     - +3.877
     - -2.870
     - +9.689
     - +8.614
     - -1.075

.. list-table:: ECO revision, slack in ns
   :header-rows: 1

   * - Ports
     - Check
     - ss block
     - ss view
     - ss difference
     - ff block
     - ff view
     - ff difference
   * - stripe link inputs
     - setup
     - +1.416
     - +1.419
     - +0.002
     - +2.868
     - +2.868
     - +0.001
   * - stripe link inputs
     - hold
     - +0.395
     - +0.391
     - -0.003
     - +0.082
     - +0.081
     - -0.001
   * - stripe credit
     - setup
     - +1.587
     - +1.580
     - -0.007
     - +2.896
     - +2.894
     - -0.001
   * - stripe credit
     - hold
     - +1.502
     - +1.505
     - +0.003
     - +0.466
     - +0.466
     - +0.000
   * - wear ready
     - setup
     - +1.114
     - +1.117
     - +0.003
     - +4.292
     - +4.293
     - +0.000
   * - wear ready
     - hold
     - +1.021
     - +0.988
     - -0.033
     - +0.307
     - +0.297
     - -0.010
   * - wear stream outputs
     - setup
     - +4.222
     - +4.216
     - -0.006
     - +5.301
     - +5.300
     - -0.001
   * - wear stream outputs
     - hold
     - +0.902
     - +0.905
     - +0.003
     - +0.235
     - +0.235
     - +0.000
   * - ring inputs
     - setup
     - +18.062
     - +18.063
     - +0.002
     - +19.167
     - +19.167
     - +0.000
   * - ring inputs
     - hold
     - +0.362
     - +0.359
     - -0.002
     - +0.063
     - +0.062
     - -0.001
   * - ring outputs
     - setup
     - +17.085
     - +17.079
     - -0.007
     - +18.817
     - +18.816
     - -0.001
   * - ring outputs
     - hold
     - +1.681
     - +1.680
     - -0.000
     - +0.481
     - +0.481
     - -0.000
   * - reset inputs
     - setup
     - +7.995
     - +10.165
     - +2.170
     - +10.079
     - +10.779
     - +0.700
   * - scan inputs
     - setup
     - +7.903
     - +10.482
     - +2.579
     - +10.028
     - +10.986
     - +0.958
   * - scan outputs
     - setup
     - +6.544
     - +3.676
     - -2.868
     - +9.651
     - +8.600
     - -1.051

Every functional port agrees within 7 ps, except the hold check of ``wear_ready`` at 33 ps
(10 ps at ff_n40C_1v95), on the safe side. ``wear_ready`` drives the load enable of the wear output
register directly, so it reaches 76 registers, where every other input reaches one port register.
The view folds the 76 paths into one hold arc per edge. At the wrapper's slews that arc reads
1.52 ns at ss_100C_1v60, against 1.49 ns for the block's worst path (its capture clock at 2.81 ns
after the pin, hold time -0.21 ns and 1.11 ns of data path). Pairing the latest-clocked of the 76
registers with the shortest of their data paths would cost 128 ps, so the view merges them with
part of that pessimism. How the view writer merges them was not traced further. The setup check of
``wear_ready`` agrees within 3 ps.

The scan and reset ports differ by about the insertion delay (2.2 to 2.9 ns at ss_100C_1v60,
0.7 to 1.1 ns at ff_n40C_1v95). The ``func`` SDC bounds them with ``set_max_delay
-ignore_clock_latency``, and a view cannot leave out a latency that its arcs contain. In the
``func`` mode no data passes these ports, and the ``shift`` mode times them against the tester.

What was not read
-----------------

The GDS and LEF, the typical Liberty and SPEF, and both ``shift`` SDC files were built and listed
but not read back. The read-back times the ``func`` mode only, at ss_100C_1v60 and ff_n40C_1v95.

Layout unchanged
----------------

The changes touch only the view rules, so the layout and its views must come out as before. At the
branch point the files were hashed after ``make views eco`` on the unchanged checkout, and after the
changes ``make views eco`` rebuilt only the new SDC files and the ECO's Liberty, with every hash the
same. The final layout stage was then run again (its stamp removed). It rewrote the base's DEF,
netlist, SPEF, LEF, Liberty and GDS, and all kept their hashes except the GDS. The ECO was not
rebuilt, since the final database came out byte-identical.

The branch then took in the latest main line, whose ECO bars drive-1 buffers from its transition
repair, and ``make views eco`` rebuilt the ECO. Every file below is byte-identical to the same file
that ``make`` built from the main line without these changes, except the GDS:

.. list-table::
   :header-rows: 1

   * - File under ``build/``
     - sha256, first 16 digits
   * - ``flow/15_finish.def``
     - 30baca15d7cf938a
   * - ``views/sylph_rpe.v``
     - 68d6032346131b8a
   * - ``views/sylph_rpe_slow.spef``
     - 1dd56010d85ae45e
   * - ``views/sylph_rpe_typical.spef``
     - 39d80d608f8fe8a6
   * - ``views/sylph_rpe_fast.spef``
     - e7ced7ef51fe0888
   * - ``views/sylph_rpe.gds``, dates set to zero
     - ee9aae77444f3526
   * - ``eco/sylph_rpe_eco.def``
     - be00d9b57b7f9155
   * - ``eco/sylph_rpe_eco.v``
     - ebfb4ef4e9e5c95a
   * - ``eco/sylph_rpe_eco_slow.spef``
     - 0dd2260336476b54
   * - ``eco/sylph_rpe_eco_typical.spef``
     - b68d04e8054f3d17
   * - ``eco/sylph_rpe_eco_fast.spef``
     - 0623620be5ad35f6
   * - ``eco/sylph_rpe_eco.gds``, dates set to zero
     - 85092fc3156ea910

The LEF and the Liberty of both revisions match too, and each new ``func`` SDC equals the single
SDC that it replaces. The GDS writer stamps the time into the library header and into each of the
393 structure headers, so every run of the merge gives a new hash (the base's GDS went from
6463fa27155b479b to 6e3fed042131f427 in the rerun above). With those dates set to zero, the GDS files
hash alike. A chip team that compares deliveries by hash should know this, and the merge could
write without dates to make the GDS reproducible.
