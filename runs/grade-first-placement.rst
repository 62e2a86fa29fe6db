Speed grade: first placement at 10 ns
=====================================

The 100 MHz grade ``sylph_rpe_100`` runs ``core_clk`` at 10.0 ns with the base's port budgets in ns,
60 ps of hold uncertainty and a 1.0 ns transition limit (Sylph-RPE specification, section Speed grade
at 100 MHz). Before any fix, the base's RTL was synthesized at 10 ns and placed on release 1.1's
floorplan, pin table and grid with ``make LEVEL=sylph_rpe_100 place`` (commit 242349c). The layout
settings were the base's, apart from the transition target: repair aims 20% below 1.0 ns instead of
34% below 1.5 ns.

Synthesis at 10 ns gave 69,541 standard cells (15,279 flip-flops), 952 more than the base's 68,589,
with the refiner (+640), the calibration mapper (+291) and the correlation search (+141) taking most
of them (``make unit-cells`` on both netlists). The design area rose by 0.2%.

Groups at 10 ns
---------------

Each column is the worst setup path of the group at ss_100C_1v60, from ``flow/report_groups.tcl``:

* Release 1.1, 11.111 ns: the routed base of release 1.1 with the sign-off's parasitics and the
  base's constraints (``make groups-base``).
* Release 1.1, read at 10 ns: the same layout and parasitics with the grade's constraints
  (``make LEVEL=sylph_rpe_100 groups-base``). This is the case that the plan estimated.
* Placed, 11.111 ns and Placed, 10 ns: the detailed placements of the base and of the grade, with
  the placement's parasitic estimate and ideal clocks (``make groups-placed``, once for each level).

.. list-table::
   :header-rows: 1

   * - Group
     - Plan, 11.111 ns
     - Release 1.1, 11.111 ns
     - Plan, 10 ns
     - Release 1.1, read at 10 ns
     - Placed, 11.111 ns
     - Placed, 10 ns
   * - Refiner interpolation
     - +0.683
     - +0.683
     - about -0.43
     - -0.428
     - +1.049
     - +0.885
   * - Refiner pose multipliers
     - +0.958
     - +1.128
     - about -0.15
     - +0.017
     - +0.906
     - +0.895
   * - ``wear_ready`` input
     - +1.064
     - +1.185
     - about -0.05
     - +0.074
     - +1.448
     - +1.230
   * - ``stripe_*`` inputs
     - +1.155
     - +1.389
     - about +0.04
     - +0.279
     - +1.529
     - +1.067
   * - ``stripe_credit`` output
     - +1.377
     - +1.471
     - about +0.27
     - +0.361
     - +1.649
     - +0.908
   * - SRAM read data, eight macros
     - +2.41 to +3.15
     - +2.415 to +3.052
     - about +1.85 to +2.6
     - +1.860 to +2.497
     - +2.559 to +2.999
     - +1.813 to +2.590
   * - Every register
     -
     - +0.683
     -
     - -0.428
     - +0.767
     - +0.542

All figures are in ns. Reading the released layout at 10 ns takes exactly 1.111 ns from every
register and port path, and 0.556 ns from the SRAM read data, whose model launches ``dout`` from the
falling clock edge. The SRAM rows are estimates, because the macro has a timing view at the typical
corner only. The plan's estimate holds for the refiner's interpolation and for the SRAM read data.
For the multipliers and the three port groups the plan started from older 90 MHz figures, which lie
0.09 to 0.23 ns below release 1.1's own, so its 10 ns estimates are low by the same amounts. Read at
10 ns, the released layout misses only in the refiner's interpolation.

Worst paths
-----------

In the released layout read at 10 ns, 21 of the interpolation group's worst 100 paths (one for each
endpoint) miss, all of them inside the three bilinear interpolators of the refiner. They start at
the clamped grid coordinates or at the low partial products, and end at the row step, the partial
products and the top sum (``build/sylph_rpe_100/groups-base-setup.paths``):

.. code-block:: text

      -0.428  u_gn_refiner.u_interp_grad_z.low_part_low[5]$_DFF_P_/Q -> u_gn_refiner.u_interp_grad_z.top[16]$_DFF_P_/D
      -0.307  u_gn_refiner.u_interp_grad_z.low_part_low[5]$_DFF_P_/Q -> u_gn_refiner.u_interp_grad_z.top[15]$_DFF_P_/D
      -0.156  u_gn_refiner.clamped_u_q[12][6]$_DFF_P_/Q -> u_gn_refiner.u_interp_grad_z.high_part_high[11]$_DFF_P_/D
      -0.102  u_gn_refiner.clamped_v_q[11][9]$_DFF_P_/Q -> u_gn_refiner.u_interp_grad_y.row_step[7]$_DFF_P_/D
      -0.094  u_gn_refiner.u_interp_grad_y.low_part_low[1]$_DFF_P_/Q -> u_gn_refiner.u_interp_grad_y.delta[17]$_DFF_P_/D

These are netlist paths that synthesis mapped for 11.111 ns. Synthesis at 10 ns maps the same
logic faster, and in the grade's first placement no group fails, so the list of failing paths
(``build/sylph_rpe_100/groups-placed.paths``) is empty. The interpolation group keeps +0.885 ns and
the worst path of the block, +0.542 ns, lies in the refiner's solver (``u_solver.phase[0]`` to
``u_solver.step[12]``). The base's placement loses about 0.1 to 0.2 ns from placement to sign-off
(+0.767 placed against +0.683 signed off), so the grade was taken to routing with no fix of
placement, sizing or RTL. The run record "Speed grade: closure at 10 ns" follows it there.

Figures of the grade's detailed placement (``build/sylph_rpe_100/flow/reports/summary.rpt``): setup
+0.542 ns and TNS 0 at ss with ideal clocks, no net over 1.0 ns, 139,525 instances with taps, final
density overflow 0.097.
