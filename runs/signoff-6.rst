Sign-off 6: release 1.1 repeated on a new machine
=================================================

``make signoff`` (without --record) on a clean clone of commit e52b09c, whose design files are those of release 1.1
(d08ff1e; later commits change only documents, run records, pictures and a log excerpt), with an empty build folder
and the locked limits beside the clone, on a new machine with sign-off command 1.6d. The target built the block to
GDS, ran the whole sign-off command and the project's own checks, and exited 0 in 33 minutes on 8 threads. A first
attempt beside a second sign-off run was stopped by the machine running out of memory (the kernel ended the
sign-off command during its power step), so this run had the machine to itself. The sign-off ended:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sardana_glm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` check held this run's figures to runs/signoff.csv, written by signoff-5, and every one passed. From
sign-off's report and the project's checks, the figures equal signoff-5's to the digits shown there:

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff-6
   * - Synthesized and placed cells, cell area, die
     - 92,907 and 112,086, 17,766 um2, 45,728 um2
   * - Setup slack, func SS; hold slack, FF (ps)
     - +32.4; +8.7
   * - Power at TT on the workload: total, SRAMs, clock
     - 42.78 mW, 24.52 mW, 3.53 mW
   * - Static drop, worse rail
     - 2.24%
   * - Wire, vias
     - 1,082,126 um, 1,314,418
   * - Mutants, all and control; coverage, lines and branches
     - 96.7% and 95%; 98.94% and 97.90%
   * - Bench read margin
     - 221 cycles
   * - Own checks
     - clock report pix_clk skew 24.7 ps SS and 28.0 ps FF; scan shift 33 passed; four-state reset 128 passed;
       idle 9.91% (0 of 265 clock gates pass edges while idle); views check 20 passed; four-state bench 12 passed;
       acceptance 2 passed

The sign-off command's last check ended at 1,621 s here against 3,213 s in signoff-5, on different machines.
