Rebuild 1: release 1.0 built again from its commit
==================================================

The released design must stay buildable. ``make signoff`` ran on a clean clone of commit a60fd09 (tag v1.0) with an
empty build folder, on a new machine, with sign-off command 1.6d. The target built the block to GDS, ran the whole
sign-off command and the project's own checks, and exited 0 in about 46 minutes on 8 threads (a second sign-off run
shared the machine for part of it). The sign-off ended:

::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sardana_glm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone had no locked copy of the limits beside it, so ``lock`` compared nothing and reads not applicable here;
signoff-4 ran with it and passed 29. The ``record`` check held this run's figures to the runs/signoff.csv of that
commit and passed every one.

The figures are those of signoff-4, the release run of 1.0, to the last digit shown:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff-4
     - Rebuild 1
   * - Synthesized cells, placed cells
     - 113,693, 130,075
     - 113,693, 130,075
   * - Die
     - 274.32 x 183.60 um
     - 274.32 x 183.60 um
   * - Setup slack, func SS; hold slack, FF (ps)
     - +39.5; +6.8
     - +39.5; +6.8
   * - Power at TT on the workload, SRAMs
     - 54.6 mW, 35.0 mW
     - 54.55 mW, 35.01 mW
   * - Static drop, VSS
     - 2.62%
     - 2.62% (18.3 mV)
   * - Wire, vias
     - 1,167,919 um, 1,494,812
     - 1,167,919 um, 1,494,812
   * - Bench window_cycles, read margin
     - 128, 239
     - 128, 239
   * - Mutants, all and control; coverage, lines and branches
     - 90% and 95%; 99.09% and 98.12%
     - 90% and 95%; 99.09% and 98.12%

Only the sign-off command's summary, its report and the timing tables were read; the log of the make run was kept
outside the repository.
