Release 1.6
===========

Release 1.6 is commit 5f56fa4. Its RTL ends the refine stage when the record's last word is taken
at the wear port (commit 0f7a941), and every level is laid out from that RTL: the base, its timing
ECO, the 100 MHz grade, the grade's metal revision, which is now laid out anew from its own RTL, and
the compact derivative. This record gives the release run, one ``make signoff`` of a fresh clone of
5f56fa4 that signed off all five levels.

The release run
---------------

The run was built from a fresh clone of commit 5f56fa4, laid beside the project's checkout so that
the sign-off found the locked limits, with an empty ``build`` folder, by one command:

.. code-block:: text

    make signoff SIGNOFF_FLAGS=--record

``make signoff`` built every level from synthesis to its hand-off views, ran each level's own checks
and failing cases, its whole sign-off and the read-back of its views, and for the grade, the metal
revision and the compact derivative the breakdown of its power. It ended with exit status 0 after
12,091 s (202 minutes) on this machine's 15 cores, with signoff 1.6d (verdict lines in
``runs/excerpts/release-1.6.txt``). CI ran on a clean clone of the same commit during the run's
first eleven minutes.

.. code-block:: text

    SIGNOFF PASS sylph_rpe: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_100_meco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS sylph_rpe_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    release make rc=0 in 12091 s

The lock check passed in all five sign-offs, and every own check and failing case of the five levels
ran inside ``make signoff`` as listed in their results, with the read-back's reference items within
0.000002 ns at every level. ``--record`` wrote every level's figures into the clone's
``runs/signoff.csv``, which after the run was byte for byte the committed file, so each figure of
the five levels is the one already recorded by the sign-offs in the project's build (run records
"Refine end at the port: new layouts of every level" and "Metal revision's sign-off after the
refine-end mend").

The same layouts
----------------

The release build and the project's build, in which each level was first signed off, hold the same
files. After the run, each of these files of the release build was compared byte for byte
(``cmp``) with the project build's, and all were the same:

.. list-table::
   :header-rows: 1

   * - Level
     - Files compared
     - Result
   * - Base, 100 MHz grade, metal revision, compact derivative
     - synthesized netlist, routed DEF, GDS, abstract, netlist view, Liberty and parasitics of both
       corners, constraints of both modes (11 files each)
     - same
   * - Timing ECO
     - DEF, GDS, abstract, netlist, Liberty and parasitics of both corners, constraints of both
       modes (10 files)
     - same

What was not run
----------------

The integration notes' timing, power and IR-drop figures were not recomputed from this release;
they stay those of release 1.3's layouts and the compact derivative's closure, as the notes say.
