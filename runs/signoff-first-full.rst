First whole sign-off
====================

The first whole run of ``signoff run signoff/sylph_rpe.toml`` read the routed layout of commit
73d5eba (RTL 3a45552, LANES = 4) and took 28 minutes. Of its checks, 27 passed, among them the
testbench on the RTL and on both netlists from random starts, coverage, mutants, equivalence of the
final netlist with the synthesized one, crossings, slack in both modes at both corners, clocks,
electrical, power, IR drop, routing, antennas and LVS. Three failed:

.. code-block:: text

    FAIL  rtl          5 of 6 items passed, 711 s
            fail registers: 1108 of 14582 registers' next states differ from the RTL: u_resampler.gain_valid, ...
            note: 1 registers of the RTL have no partner: u_resampler.u_angle_cordic.angle[6][0]
    FAIL  drc          3 of 4 items passed, 1683 s
            fail rule/npc.2: 10 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sylph_rpe: run once with --record, and commit it

Every register that the register check could not match lies in the resampler. Synthesis removed
``u_resampler.u_angle_cordic.angle[6][0]``, the lowest bit of the angle CORDIC's last stage. That
bit feeds only itself, since the stage's second step (20 units) is even and its carry does not depend
on the bit, and the output bit that it drives is rounded away. Without a partner for it, the check
paired none of the resampler's pipeline. The equivalence job of ``make equivalence`` proves the
placed netlist equal to the RTL, so the resampler is listed under ``[[retimed]]``, and its registers
now rest on the check's random runs.

Each npc.2 marker lies where an ``and2_0`` abuts an ``o21ai_0`` or an ``a21boi_0``. The router does not
check this rule. Every legalization now keeps a free site on each side of ``and2_0``, as it already
did for the tie cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
   * - Setup slack, worst mode and corner
     - +0.881 ns
   * - Hold slack, worst mode and corner
     - +0.029 ns
   * - Power on the workload
     - 156.4 mW
   * - Cells after synthesis
     - 67,035
   * - Core area
     - 6.114 mm2
   * - Standard-cell area
     - 0.832 mm2
   * - Wire length
     - 3.75 m

The second whole run, on the layout with the padding, is in the runs table.
