Grade power: breakdown of release 1.2
=====================================

The 100 MHz grade ``sylph_rpe_100`` takes 172.2 mW on the testbench's workload in its release 1.2
sign-off, and its limits now hold a goal of at most 146 mW on ``power_mw``. Release 1.3 must
therefore save 26.2 mW (Sylph-RPE specification, section Power recovery and spare cells in the
100 MHz grade). This record splits the 172.2 mW by unit, SRAM port and register bank, and estimates
from the measured activity what each planned means can save. Nothing in the design was changed.

The run
-------

``scripts/power_breakdown.py`` read the whole sign-off of ``sylph_rpe_100`` from the fresh clone of
commit 7bb3d15 (run record "Release 1.2"). It read the sign-off's ``report.json``, its power per leaf
instance (``power/instances.tsv``) and its workload activity per pin (``activity/activity.tcl``),
with the routed DEF of the same build for connectivity. Nothing was simulated or signed off again.
With ``REL`` set to the grade's build folder in that clone, you rerun it with:

.. code-block:: text

    make LEVEL=sylph_rpe_100 SIGNOFF_DIR=$REL/signoff_full ROUTED_DEF=$REL/flow/15_finish.def \
        POWER_DIR=build/power power-breakdown power-breakdown-fault

Without these settings ``make LEVEL=sylph_rpe_100 power-breakdown`` reads the grade's own
``signoff_full`` and routed DEF. The script took 10 s and wrote ``build/power/breakdown.txt``. It
stops on a missing file or figure, on a line that it cannot parse and on totals that do not add up to
the sign-off's. ``power-breakdown-fault`` garbles line 1,000 of a copy of the activity file, and the
script stopped as it must:

.. code-block:: text

    power_breakdown: error: build/power/fault/activity/activity.tcl:1000: unparsable line: ...

A missing ``instances.tsv``, a ``report.json`` without ``macro_power_mw``, an SRAM's power raised by
1 mW and a DEF connection without its pin were also tried once by hand, and each one stopped the
script with its own message.

The workload is 67,726 cycles of ``core_clk``. The tables are loaded through the ring first, and
stripe points start at cycle 40,438, so the 10 profiles of 2,048 points take the last 40% of the run
(``activity/run.log`` of the sign-off):

.. code-block:: text

    [workload/1 core 39730] tables loaded
    [workload/1 core 40438] case 0 workload: 20480 points, 10 records
    [workload/1 core 67726] points sent 20480, lost to resets 0, records 10 (checked 10, dropped 0, cut 0)

The sign-off's power is the mean over the whole run. A figure "on the workload" below is that mean.
A figure "in streaming" is worked out from the counts per profile, for lines that follow one another.

Groups and units
----------------

.. list-table::
   :header-rows: 1

   * - Group of the sign-off
     - mW
   * - Clock tree and clock gates
     - 24.744
   * - Flip-flops (sequential)
     - 47.405
   * - Combinational
     - 7.540
   * - SRAMs, of which 44.473 from the macro's Liberty and 48.000 counted by the specification
     - 92.473
   * - Total (internal 100.784, switching 23.236, leakage 0.142, and the 48.000 counted)
     - 172.162

A named instance belongs to its first hierarchy level. A generated buffer or inverter on the path
from a clock port to a clock pin belongs to the clock tree. Any other generated cell belongs to the
unit whose registers its output reaches. If that is more than one unit, it goes to the unit of the
registers or SRAMs that drive it, and if that is not one unit either, it counts as shared. Of the
generated cells, 62,663 were placed by the registers that they feed (7.076 mW), 1,838 by their
drivers (0.371 mW) and 664 are shared (0.093 mW). One inverter (``rebuffer12``, 0.000 mW) reaches no
register and has none behind it. The script's own classes give back the sign-off's four groups
within 0.001 mW.

.. list-table::
   :header-rows: 1

   * - Unit
     - mW
     - Share
   * - SRAMs as the specification counts them, 8 x 6 mW
     - 48.000
     - 27.9%
   * - SRAM wrappers, 8 (macros from the Liberty 44.473, capture registers and their logic)
     - 48.566
     - 28.2%
   * - Resampler (``u_resampler``)
     - 29.564
     - 17.2%
   * - Clock tree: ``core_clk`` 21.492, below ``u_cg_refiner`` 2.170, ``ring_clk`` 0.759, below
       ``u_cg_lanes`` 0.309
     - 24.730
     - 14.4%
   * - Gauss-Newton refiner (``u_gn_refiner``)
     - 7.266
     - 4.2%
   * - Calibration mapper (``u_cal_mapper``)
     - 4.357
     - 2.5%
   * - Correlation search (``u_corr_search``)
     - 3.495
     - 2.0%
   * - Register ring (``u_ring_node``, ``u_ring_cdc``, ``u_regs``)
     - 3.927
     - 2.3%
   * - Buffer control, stripe receiver, wear output, top-level read selection
     - 2.132
     - 1.2%
   * - Reset synchronizers, the two clock gates, shared cells
     - 0.127
     - 0.1%
   * - Fill, tap and antenna cells (554,129)
     - 0.000
     - 0.0%

The resampler's 6,821 flip-flops take 27.8 mW, and 12.9 mW of that is its segment FIFO. The
refiner has about as many cells (27,679 against 28,518) but takes 7.3 mW, because 3,577 of its 3,733
flip-flops are behind ``u_cg_refiner``.

SRAM ports
----------

A port is busy in a cycle in which its ``csb`` is low. Per 2,250 cycles of the workload is the busy
share times 2,250, and per profile is the busy cycles of the whole run divided by 10.

.. list-table::
   :header-rows: 1

   * - Ports
     - Plan, per line
     - Per profile
     - Per 2,250 cycles of the workload
   * - Calibration, both ports of both banks
     - 8,192
     - 8,294
     - 2,756
   * - Distance grid, both ports of both banks
     - 6,144
     - 6,246
     - 2,075
   * - Signature, port 1
     - 2,048
     - 2,052
     - 682
   * - Signature, port 0 (table access only)
     - 0
     - 51
     - 17
   * - Profile buffers, port 0 writes
     - 512
     - 727
     - 242
   * - Profile buffers, port 1 reads
     - 3,584
     - 3,584
     - 1,191
   * - All 16 ports, of 36,000 port-cycles
     - 20,480
     - 20,956
     - 6,962

The 512-word table loads of the calibration, distance and signature tables add 51 cycles a profile
to each table's port 0. The profile buffers take 215 writes a profile more than the plan, because
the resampler first writes a provisional angle word for most targets, which the final word then
overwrites. Every other port is within 0.2% of the plan.

The macro's Liberty gives each clock pin 13.81 pJ an edge, selected or not, so every port takes
2.762 mW (44.187 mW for 16), and the clock tree's share at the 16 pins is 0.448 mW. The
specification's 6 mW a macro (48 mW) is counted apart from these and does not change with gating.
These figures rest on the macro's typical-only model and are estimates.

Flip-flops that hold
--------------------

A flip-flop's hold share is 1 minus its Q toggles over its clock's frequency, taken at its own clock
pin, so a register behind a clock gate is measured against the gated clock. Of the 15,279
flip-flops, 9,282 have an enable and 4,093 stand behind a gate. The mean hold share is 0.963. A
``sdfxtp`` takes 39.8 fJ a cycle at its clock pin and a ``sdfrtp`` 47.2 fJ, taken as the median
internal energy of the flip-flops of each cell that hold in 99% of cycles or more. The clock pins of
all flip-flops take 45.7 mW on the workload, and their share of the tree 24.3 mW more.

.. list-table::
   :header-rows: 1

   * - Bank
     - Bits
     - Hold share
     - Flip-flops, mW
     - Held clock power, pins / with tree, mW
     - Note
   * - Resampler segment FIFO (``u_fifo.*_memory``)
     - 3,232
     - 0.9997
     - 12.860
     - 12.855 / 19.224
     - enable on every bit
   * - Register file (``u_regs``)
     - 343
     - 0.9977
     - 1.549
     - 1.542 / 2.397
     - enable on 225 bits
   * - Search best offset (``best_*``, ``o_star``)
     - 64
     - 0.9997
     - 0.261
     - 0.261 / 0.408
     -
   * - Refiner pose (``theta``, ``ty``, ``tz``)
     - 48
     - 0.9994
     - 0.056
     - 0.056 / 0.089
     - already behind ``u_cg_refiner``
   * - Wear record header (``seq``, flags, ``n_valid``, ``o_star``)
     - 30
     - 1.0000
     - 0.121
     - 0.121 / 0.189
     -
   * - Normal equation accumulators
     - 288
     - 0.8437
     - 0.430
     - 0.285 / 0.448
     - no enable, behind ``u_cg_refiner``
   * - Search window, shifting (``window``)
     - 96
     - 0.9097
     - 0.450
     - 0.348 / 0.532
     - shifts in every search cycle
   * - Search window, next pass (``next_window``)
     - 96
     - 0.9996
     - 0.382
     - 0.382 / 0.585
     - enable on every bit

The accumulators have no enable and stay under 0.9 against the gated clock. The shifting window
works only while a search runs, about 30% of the workload, which is why its share reaches 0.91.
Neither is a candidate, as the plan says. The next-pass window does hold, and it is a small
candidate (0.4 mW at the pins). Outside the plan's groups, the report marks 189 more ungated banks
of 8 bits or more that have an enable on every bit and hold in 90% of cycles or more: 3,996 bits,
12.0 mW at the pins and 18.7 mW with the tree. The largest are the resampler divider's
tags (6 x 66 bits), the buffer control's ``meta`` (3 x 44 bits) and the SRAMs' capture registers.

Estimates against the plan
--------------------------

The estimate for a gated SRAM port is its clock-pin power times its idle share. For a gated bank it
is its flip-flops' clock-pin power times their hold share. The first figure of each pair counts the
pins only, and the second adds the tree's share, which a gate recovers only for the tree below it.

.. list-table::
   :header-rows: 1

   * - Means
     - Plan
     - On the workload, pins / with tree
     - In streaming, pins and tree
   * - SRAM port clocks, 16 gates
     - about 19 mW (43% of 44.2 mW)
     - 35.6 / 36.0 mW
     - 18.6 mW
   * - Resampler segment FIFO, 32 gates
     - about 12.7 mW
     - 12.9 / 19.2 mW
     - about 12.8 mW (pins)
   * - Register file, best offset, pose, header
     - not given
     - 2.0 / 3.1 mW
     - not worked out
   * - Both required means
     - about 31 mW
     - 48.5 / 55.2 mW
     - about 31.4 mW

On the workload the ports idle through the table load, so gating them saves nearly twice the plan's
figure. In streaming the busy counts per profile give 18.6 mW, close to the plan's 19 mW. The FIFO
is written about 244 times a profile (the toggles of its write pointer's lowest bit), so each entry's
gate would open in about 8 cycles of a line and the FIFO saves about as much in streaming as on the
workload. Both means together give about 48.5 mW at the pins on the workload, against the 26.2 mW
needed.

What was not checked
--------------------

* The hold share counts a register that reloads its own value as holding, so it is an upper bound on
  the cycles that a gate can stop. The enables' own activity was not read.
* The activity is one mean over the whole run, so the table load and the profiles cannot be told
  apart, and every streaming figure above is worked out, not measured.
* The gates' own power and enable logic are not subtracted. The two gates in the design take 0.008
  and 0.007 mW each, so the 48 new ones cost about 0.4 mW. The power of the FIFO's hold multiplexers,
  which gating removes, is not counted as a saving.
* The SRAM figures rest on the macro's typical-only Liberty.
* Only the gated layout's own sign-off measures what the means give. This record gives estimates.
