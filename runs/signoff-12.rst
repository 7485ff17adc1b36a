Sign-off 12: the first release run of release 1.5
=================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1e2a4a2 with an empty build folder and the locked
limits beside the clone, with sign-off command 1.6d on 15 cores and 8 threads. The landing checks of the same commit
ran beside it for their first 21 minutes. The flow took 17 minutes to GDS, the sign-off command 58 minutes. An
earlier run of commit 6b3329c (signoff-11) was stopped after the flow, because its power recovery had swapped the
Vt of the tap, fill and decap cells, and the netlist's cell models lack TAPCELL_ASAP7_75t_R, so scan shift could not
build. Commit 1e2a4a2 leaves those cells alone; the timing figures of the two runs' flows were the same.

The verdict is **SIGNOFF FAIL**, on one check:

::

   FAIL  electrical   11 of 13 items passed, 2185 s
           fail slew/func/SS: 32 pins over; worst _158272_/A3 0.3848 ns (at most 0.32), _158200_/A3 0.3848 ns
           fail slew/shift/SS: 32 pins over; worst _158272_/A3 0.3848 ns (at most 0.32), _158200_/A3 0.3848 ns
   PASS  slack        36 of 36 items passed, 2195 s
   PASS  power        4 of 4 items passed, 2193 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF FAIL sardana_glm (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Every other check passed: lock, placement, size, design, structure, grid, equiv, crossings, lvs, macros, bench,
coverage, parasitics, corners, ir, gatesim, routing, drc, rtl, mutants, exceptions, constrained, clocks and sdc.
Every own check passed too: floorplan, SLVT share (4.8%), spare check, clock report, scan shift (33), four-state
reset (128), idle power (9.77%, 1.785 of 18.269 mW), views check (20, models within 2.8 ps), bench-x (12),
acceptance (2) and the gate-level read of ID (0x474C4D02).

Cause of the failure
--------------------

The 32 pins lie on nets whose drivers the power recovery had moved to RVT (rebuffer496, _101669_, rebuffer13223 and
the gates behind them). A slower driver has a slower edge, and the recovery judged setup slack alone, so the slew
at their loads rose over the library's 320 ps limit at SS while every path still met. The recovery now also takes
back, round by round, every swap whose net breaks a slew or capacitance limit. The ECO stage was run once more with
that change on this run's routed database (outside a release run): the flow's own limit report on its extraction
found 45 slew violations on this run's final layout and none on the new one, with the same setup (+20.1 ps), hold
(+10.4 ps) and leakage (0.737 mW at SS). No sign-off run was made of it.

Setup at SS came out at +23.2 ps against the flow's +20.1 ps, a gap of 3.1 ps, so the margin of 20 ps, derived from
the smallest gap seen before (6.8 ps), left the sign-off 1.8 ps under the target of +25 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (signoff-10)
     - This run
   * - Power at TT on the workload; SRAMs; clock; combinational; sequential
     - 43.53; 24.52; 3.58; 7.64 (signoff-9); not recorded
     - 42.34; 24.52; 3.42; 6.94; 7.46 mW
   * - Leakage; standard cells (less the SRAMs' 0.773 mW)
     - 1.09 (signoff-9); 0.32 mW
     - 0.887; 0.114 mW
   * - Vt mix of the design's routed cells, LVT / RVT / SLVT
     - 14.9 / 68.5 / 16.7%
     - 12.4 / 82.8 / 4.8%
   * - func setup WNS, SS / TT / FF
     - +60.0 / +239.2 / +297.6 ps
     - +23.2 / +201.7 / +276.4 ps
   * - func hold WNS, SS / TT / FF
     - +21.4 / +14.2 / +6.5 ps
     - +24.0 / +16.0 / +10.1 ps
   * - shift setup WNS, SS / TT / FF
     - +5,519.3 / +5,668.1 / +5,750.2 ps
     - +5,471.1 / +5,643.4 / +5,732.8 ps
   * - pix_clk insertion at SS, least / mean / most; skew SS / FF (own clock report)
     - 419.4 / 431.9 / 447.3 ps; 27.9 / 23.6 ps
     - 365.4 / 375.7 / 392.9 ps; 27.5 / 21.6 ps
   * - hclk insertion at SS, mean; skew
     - 109.8 ps; 2.3 ps
     - 110.3 ps; 2.0 ps
   * - SRAM clock leads at SS (60 +- 20 ps)
     - 52.7 to 63.0 ps
     - 57.1 to 66.0 ps
   * - Clock ECO delay cells
     - about 3,500
     - 719 (650, 69 in the passes)
   * - Cell area; placed cells; utilization
     - 18,404 um2; 115,629; 63.6%
     - 17,916 um2; 111,860; 62.5%
   * - Synthesized cells
     - 92,970
     - 92,970
   * - Static IR drop, worst rail
     - 2.32% (VSS)
     - 2.46% (17.3 mV)
   * - Wire
     - 1,139,891 um
     - 1,136,935 um
   * - DRC; stock markers
     - clean; 48,087
     - clean; 49,567 in 15 rules
   * - Mutants all / control; coverage lines / branches
     - 96.7 / 95%; 98.95 / 97.92%
     - 96.7 / 95%; 98.95 / 97.92%
   * - Idle power against full load (own check)
     - 10.39%
     - 9.77%

Cells changed by each repair step (the flow's repairs.txt and figures.txt of this run):

.. list-table::
   :header-rows: 1

   * - Step
     - Vt swaps
     - Resized
     - Buffers added
   * - Placement: electrical, setup
     - 51, 45
     - 57, 31
     - 143, 4
   * - Tree: electrical, setup, hold
     - 34, 0, 0
     - 15, 0, 31
     - 71, 15, 2,150
   * - Global route: electrical, setup, hold
     - 16, 667, 0
     - 7, 141, 490
     - 38, 33, 1,900
   * - After routing: power recovery; hold cells
     - 13,170; 0
     - 0; 0
     - 0; 41

The recovery took the standard-cell leakage at SS from 0.947 to 0.737 mW in the flow's own report (default
activity). The figures were not written to runs/signoff.csv from this run, since it failed: the clone's --record
wrote them there, and that file was not taken into the repository.

Not done in this run: the insertion target (392.9 ps against 390 ps, pending), the setup target (+23.2 ps against
+25 ps) and the electrical check. The worst point of the static drop was not traced.
