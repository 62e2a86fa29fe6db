Refiner between the distance banks
==================================

The refiner reads four distance-grid nodes every cycle, and the specification places its pose
multipliers between ``u_dist_even`` and ``u_dist_odd`` (Sylph-RPE specification, section
Floorplan). In the frozen layout the floorplan set a partial blockage with a density limit of 80%
over that band, and the placer still put most of the refiner just west of the two banks. The band
stayed nearly empty, and the logic that did not fit in the middle ran down the channel between
``u_prof2`` and ``u_sig`` into the south edge channel, where the global routes overflowed.

The flow now places the refiner in a region between the banks. You can follow every step of it in
the logs of ``6_place_initial`` and ``8_place``.

Refiner region
--------------

The first placement for scan stitching runs twice. The first run, for wire length alone, only shows
where the refiner's neighbours go. The refiner's cells are then found by query: its registers by
their ``u_gn_refiner`` prefix, and every cell in their fan-in that feeds no register of another unit
(53 cells that also feed other units are left out). Their connections outside the refiner are the
loads of every net that the refiner drives and the driver of every net that it reads, so that a
reset or an enable counts once. The two SRAMs that the refiner drives directly are the distance
banks, and the band between them is 683.1 um wide and 1,098 um high inside the macro halos.

The region takes the full width of the band. Its height is the refiner's cell area over the block's
placement density of 0.45, and it is centred on the connections as far as the band allows. The
centroid lies west of the band and below its middle, so the region stands on the south bank:

.. code-block:: text

    Refiner: 24356 cells, 245231 um2
    Refiner connections: 445 pins, centroid (2272.5, 865.7)
    Refiner region: (2497.8, 537.1) to (3180.9, 1334.9), 544959 um2 at density 0.45
    Refiner cells inside their region: 24976 of 24976

The second run of the first placement and the timing-driven placement keep the refiner's cells in
the region. The region is then dropped, because repair and clock buffers join no group. The partial
blockage is gone from the floorplan, because the placer reads its limit against its own target and
would then hold the band below the region's density.

Comparison
----------

Both placements come from the frozen netlist (RTL 3a45552, LANES = 4) with the flow's seed. Each
went through the flow's stages to the global route (clock trees, repair and antenna diodes
included), and no further. The figures were taken as follows:

* Setup at the placement stage is the detailed placement's estimate at ss_100C_1v60 with ideal
  clocks.
* Setup and hold at the global route come from that stage's own report, at ss with max RC and at ff
  with min RC, with propagated clocks.
* Overflow is the global router's last pass, and the wire length is the sum of ``report_wire_length
  -summary -global_route``.
* The refiner and band figures were counted on the detailed placement by cell centre, with the
  refiner's cells found as the flow finds them, in a session script that is not kept in the
  repository. The band is the 683.1 x 1,108.4 um between the banks' facing edges.
* The multiplier group is the group report (``flow/report_groups.tcl``) on the global-route
  database, with parasitics that the router estimates from its global routes at the platform's
  nominal wire values.

.. list-table::
   :header-rows: 1

   * - Figure
     - Refiner where it stands
     - Refiner region
   * - Setup WNS and TNS at placement
     - +0.715 ns, 0
     - +0.915 ns, 0
   * - Setup WNS and TNS at global route
     - +0.287 ns, 0
     - +0.447 ns, 0
   * - Hold WNS at global route (ff)
     - +0.063 ns
     - +0.068 ns
   * - Global-route overflow, first and last pass
     - 2,111 and 1,734 tracks on 1,282 and 1,129 edges
     - 112 and 90 tracks on 106 and 84 edges
   * - Total wire length of the global routes
     - 4.151 m
     - 4.270 m (+2.9%)
   * - Refiner cells inside the band
     - 5,569 of 25,219 (22.1%)
     - 25,098 of 25,261 (99.4%)
   * - Cell density over the band, taps aside
     - 8.2%
     - 33.6%
   * - Middle 80% of the refiner's cells in x
     - 1,823 to 2,593 um
     - 2,570 to 3,114 um
   * - Refiner multipliers, worst setup at ss
     - +1.111 ns
     - +1.037 ns
   * - Refiner multipliers, worst hold at ff
     - +0.195 ns
     - +0.197 ns
   * - Design area at global route
     - 3.184 mm2 (45.9%)
     - 3.175 mm2 (45.8%)

Setup slack changes from one placement draw to the next, so both placements were repeated with the
placer's seeds 2 and 3 in a scratch copy of the flow, with everything else unchanged:

.. list-table::
   :header-rows: 1

   * - Seed
     - Setup WNS at global route, where it stands / region
     - Overflow, last pass (edges)
     - Wire length (m)
     - Refiner multipliers, setup at ss
   * - 1 (flow)
     - +0.287 / +0.447 ns
     - 1,129 / 84
     - 4.151 / 4.270
     - +1.111 / +1.037 ns
   * - 2
     - +0.319 / +0.193 ns
     - 1,340 / 79
     - 4.111 / 4.250
     - +1.115 / +0.909 ns
   * - 3
     - +0.287 / +0.160 ns
     - 1,077 / 48
     - 4.231 / 4.199
     - +1.162 / +0.954 ns

The overflow falls by more than 90% in every draw, while setup slack moves both ways and averages 30
ps less with the region. The worst paths of the region's draws 2 and 3 lie in the solver's own
multiplier (``u_gn_refiner.u_solver.right`` to ``u_solver.u_multiplier.high_product``). The pose
multipliers lose 74 to 208 ps but keep more than 0.9 ns. Region densities of 0.40 and 0.35 (seed 1)
overflowed on 78 and 86 edges, with setup at the global route of +0.234 and +0.164 ns, so the region
is sized at the block's own density.

In the pictures of the detailed placements (``flow/picture.tcl`` on each DEF), the refiner fills a
clean rectangle over the lower three quarters of the band, and the top 300 um of the band stays
empty. The rest of the logic closes up west to east between x = 650 and 2,500 um, and the column of
logic in the channel between ``u_prof2`` and ``u_sig`` is gone. That column carried the old
overflow. Of the 1,734 tracks over capacity, 1,553 lay in that channel below y = 500 um (x 1,500 to
1,750 um) and 124 more at its mouth, and the other two draws look the same. With the region, the
largest cluster is 42 tracks along the top edge of ``u_sig``, and no draw has any in the channel.

Decision
--------

The refiner region goes into the flow, sized at 0.45 in ``flow/settings.tcl`` and made in
``flow/6_place_initial.tcl``. It puts the refiner where the specification draws it, removes the
overflow in the channel to the south edge in every draw and improves hold, for 1.8% more wire on
average and setup slack within the draw spread. Neither the region nor the figures that decided it
depend on the resampler, so it carries over to the new netlist.

Group report
------------

``make groups`` prints the worst setup path at ss_100C_1v60 and the worst hold path at ff_n40C_1v95
of each group, with the func constraints and the routed layout's extracted parasitics. On the routed
base (``15_finish.def`` with the slow and fast SPEF of the frozen layout) it gave:

.. code-block:: text

    group                  pins    slack  (setup at ss)    slack  (hold at ff)
    u_cal_even dout          64    2.616                   6.055
    u_cal_odd dout           64    2.801                   5.910
    u_dist_even dout         64    2.801                   5.957
    u_dist_odd dout          64    2.577                   5.873
    u_prof0 dout             64    2.994                   6.091
    u_prof1 dout             64    3.061                   5.929
    u_prof2 dout             64    2.722                   6.127
    u_sig dout               64    2.406                   6.050
    u_cal_even inputs        57    4.287                   0.439
    u_cal_odd inputs         57    4.596                   0.251
    u_dist_even inputs       57    5.734                   0.511
    u_dist_odd inputs        57    6.117                   0.359
    u_prof0 inputs           57    5.244                   0.417
    u_prof1 inputs           57    4.418                   0.316
    u_prof2 inputs           57    5.336                   0.405
    u_sig inputs             57    6.274                   0.442
    stripe inputs            36    1.155                   0.118
    stripe credit             1    1.377                   0.406
    wear inputs               1    1.452                   0.306
    wear outputs             33    2.796                   0.437
    ring inputs              17   18.242                   0.040
    ring outputs             17   17.344                   0.258
    refiner multipliers     240    1.075                   0.192

The worst multiplier path in setup runs from ``u_gn_refiner.point_z[9]`` to
``u_pose_z.high_product[22]``, and in hold from ``u_pose_y.low_product[7]`` to
``u_pose_y.product[7]``. The worst hold of all groups is the ring input ``ring_in_data[11]`` at
40 ps. The full lines with start and end points are in ``build/groups-setup.rpt`` and
``build/groups-hold.rpt``.

The same script ran in OpenROAD on the routed base, with the same results to 3 ps, except on the
output ports. There OpenROAD reads 0.03 to 0.25 ns more slack (``stripe_credit`` +1.622 ns in setup
against +1.377 ns), so the router's figures on outputs are the more pessimistic.

A copy of the routed DEF with the pose multipliers renamed (``u_gn_refiner.u_pose_`` to
``u_gn_refiner.u_rotate_``) failed the report, as it must:

.. code-block:: text

    FAIL group/refiner multipliers: matches nothing
    FAIL group report: 1 items

What was not run
----------------

Nothing past the global route was run with the region, so there is no detailed routing,
extraction, routed check or sign-off of it. The routed figures of the frozen layout still come from
the old placement. The flow's own layout scripts, as committed in 4ac1896, reproduced the region's
placement and global route of the table exactly.

The flow's CI part (``make ci-flow``) was run on the region's placement. The equivalence check
passed and so did the floorplan check, with both of its failing demonstrations. The early sign-off
failed on one item, the lock of the limits:

.. code-block:: text

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 1 locked files are missing or changed: signoff/sylph_rpe.limits.toml
    PASS  exceptions   3 of 3 items passed, 55 s
    PASS  constrained  19 of 19 items passed, 55 s
    PASS  sdc          23 of 23 items passed, 56 s
    PASS  placement    2 of 2 items passed, 131 s

The locked limits now hold a goal on the die area that the project's copy lacks, so this item fails
on any layout until the copy is brought level. The other items passed.

The seeds 2 and 3 were run only in a scratch copy, because the flow has no seed setting. The group
report's hold figures of the two placements at the global route used the nominal wire values, as
its setup figures did.
