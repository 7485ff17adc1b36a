Sign-off 13: release 1.5's release run with the floorplan check on the final layout
====================================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 5475317 with an empty build folder and the locked
limits beside the clone, with sign-off command 1.6d on 15 cores and 8 threads. The landing checks of the same commit
ran beside it for their first 16 minutes. The flow took 7 minutes to GDS, the sign-off command 44 minutes, and the
whole target 54 minutes. Against signoff-12 (commit 1e2a4a2) the layout has the power recovery that takes back
swaps whose nets break a slew or capacitance limit (d6b49b8), and ``make signoff`` now runs the floorplan and scan
check on the final database, where it read the placement stage's database before (9557fa0). The pending row of the
slew failure covers the SS slew items alone.

The verdict is **SIGNOFF OPEN**, with one check open on its pending row:

::

   OPEN  electrical   11 of 13 items passed, 628 s
           fail slew/func/SS: 1 pins over; worst rebuffer2675/A 0.3231 ns (at most 0.32) [open: ...]
           fail slew/shift/SS: 1 pins over; worst rebuffer2675/A 0.3231 ns (at most 0.32) [open: ...]
   PASS  slack        36 of 36 items passed, 636 s
   PASS  ir           2 of 2 items passed, 2356 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN sardana_glm (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The pending list that the run read held one row under which sign-off items failed,
``sardana_glm:electrical:slew/*/SS`` (the two items above, and no other), and two rows of the project's own keys,
``pix_clk_insertion`` and ``pix_clk_setup_floor``, which cover no sign-off item (the targets below).

Every other check passed: lock, placement, size, design, structure, grid, crossings, equiv, lvs, parasitics,
corners, macros, bench, coverage, exceptions, constrained, clocks, sdc, routing, gatesim, power, drc, mutants and
rtl. The make target exited 0: every own check passed too.

The slew pin
------------

32 pins at SS were over the 320 ps limit in signoff-12; one is left, rebuffer2675/A at 323.1 ps, in both modes at
SS. The TT and FF items and every capacitance item pass. The recovery took back 14, 262 and 2,335 swaps in its last
three rounds, for slack under its margin or for a limit, both judged on the flow's own extraction, which put this
pin under the limit; sign-off's extraction puts it 3.1 ps over. The recovery holds no margin under the limit. The same pin failed by the same amount in sign-off's
electrical check alone on the head's build before this run.

Floorplan and scan check, placed and final database
----------------------------------------------------

The check passed every item on both databases of this run. The figures that differ:

.. list-table::
   :header-rows: 1

   * - Item
     - Placed database (place.odb)
     - Final database (sardana_glm.odb)
   * - Utilization, cells, taps and macros over the core (fillers and decaps left out)
     - 59.70%
     - 62.15%
   * - Region density, west / slices 0 and 1 / channel / slice 2 / east (at most 75%)
     - 32.0 / 43.7 / 50.3 / 51.7 / 53.3%
     - 34.8 / 45.5 / 52.4 / 53.9 / 57.2%
   * - Last flop of chains 0 to 14, none a synchronizer's first stage
     - one set of 15
     - 15 others, after the tree stage's and the clock ECO's reorders
   * - Chain 15's last flop
     - u_ahb_regs.pivot_floor[17]
     - u_ahb_regs.first_copy

Unchanged between the two: starting utilization 54.23% (54% +- 1), the outline, the six SRAMs' places and
orientations, no cell in a keep-out, 976 spare and version cells LOCKED or FIRM and out of the keep-outs, every pin
on its edge, signals on M2 to M7 with supply pins on M9, 21,521 scan flops on 16 closed chains (15 of 1,421 and one
of 206), no latch and no spare flop on a chain. The placed figures come from the same check run on this run's
place.odb after it ended.

Own checks
----------

Floorplan and scan (above); SLVT share 4.8% (LVT 12.4%, RVT 82.8%); spare check (0.750% of the cells' area, cells
within 18.46 um of a group, registers within 18.19 um of a spare flop); clock report (below); scan shift 33 passed;
four-state reset 128 passed; idle power 9.77% (1.785 of 18.269 mW); views check 20 passed, the models within 2.8 ps
of the block's own port slacks; bench-x 12 passed; acceptance 2 passed; gate-level read of ID 0x474C4D02.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-12
     - This run
   * - Power at TT on the workload; SRAMs; clock; combinational; sequential
     - 42.34; 24.52; 3.42; 6.94; 7.46 mW
     - the same
   * - Leakage; standard cells (less the SRAMs' 0.773 mW)
     - 0.887; 0.114 mW
     - the same
   * - func setup WNS, SS / TT / FF
     - +23.2 / +201.7 / +276.4 ps
     - the same (the flow read +20.1 ps at SS)
   * - func hold WNS, SS / TT / FF
     - +24.0 / +16.0 / +10.1 ps
     - the same
   * - shift setup WNS, SS / TT / FF
     - +5,471.1 / +5,643.4 / +5,732.8 ps
     - the same
   * - pix_clk insertion at SS, least / mean / most; skew SS / FF
     - 365.4 / 375.7 / 392.9 ps; 27.5 / 21.6 ps
     - the same
   * - hclk insertion at SS; skew SS / FF
     - 109.2 / 110.3 / 111.2 ps; 2.0 / 1.8 ps
     - the same
   * - SRAM clock leads at SS (60 +- 20 ps)
     - 57.1 to 66.0 ps
     - the same
   * - Static drop, VDD / VSS (3%)
     - worst rail 2.46% (17.3 mV)
     - 1.64% (11.5 mV, at a clock buffer at 30.1, 24.6 um) / 2.46% (17.3 mV, at a gate at 21.8, 41.0 um, the
       south-west corner of slice 0's lower SRAM)
   * - Cell area; placed cells; utilization; wire
     - 17,916 um2; 111,860; 62.5%; 1,136,935 um
     - the same
   * - Clock ECO delay cells; hold cells after routing; Vt swaps of the recovery
     - 719; 41; 13,170
     - the same
   * - DRC; stock markers
     - clean; 49,567 in 15 rules
     - the same
   * - Views: SHA-256 of sardana_glm.lef; of sardana_glm.v
     - 14b2de5f...0cdf691d; 225d36f7...abbeec0e
     - 14b2de5f...0cdf691d; 432fc766...d3530e92

The repair steps changed the same cells as in signoff-12 (run record signoff-12). The figures were not written to
runs/signoff.csv from this run: release 1.5 is not signed off, so the file keeps release 1.4's rows (the clone's
--record wrote them there, and that file was not taken into the repository).

Not done in this run: the slew pin (pending), the insertion target (392.9 ps against 390 ps, pending) and the setup
target (+23.2 ps against +25 ps, pending). The worst point of each rail's static drop is named above; why VSS is
worst there was not traced.
