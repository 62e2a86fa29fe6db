Equivalence of the placed netlist
=================================

``make equivalence`` proves the netlist of the last layout stage, with its scan flip-flops, stitched
chains, repairs and detailed placement, equal to the RTL. The scan enable is held at 0 and the scan
outputs, which the RTL ties low, are left out of both designs. The SRAMs are compared at their pins.
The jobs and their log lines are in ``tools/equivalence.rst``.

On the RTL at commit ef07fba the check gave no answer. Five jobs, on the placed and on the
synthesized netlist, found no relation between the registers or ran out of time after 6 to 30
minutes. That RTL read past the end of five arrays, which leaves x in the reference. Each unit,
synthesized alone, was proved in 5 seconds or less.

The RTL at commit 3a45552 no longer reads past an array's end, and sets LANES to 4. On it the
placed netlist is proved equal to the RTL in 20 seconds. Which of the two changes let the whole
design through was not isolated.

.. list-table::
   :header-rows: 1

   * - RTL
     - Candidate
     - Time
     - Outcome
   * - ef07fba
     - placed and synthesized netlists, five jobs
     - 6 to 30 min each
     - no answer
   * - ef07fba, each unit alone
     - synthesized netlist
     - 5 s or less
     - equal
   * - 3a45552
     - synthesized netlist
     - 17 s
     - equal
   * - 3a45552
     - placed netlist
     - 20 s
     - equal

The check does not judge glitches on clocks and resets, nor the crossings between the two clocks.
Sign-off's own crossing check passes on the placed netlist.
