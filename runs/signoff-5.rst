Sign-off 5: the closing run on route 6, release 1.1
===================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d08ff1e, with an empty build folder, built route 6
(synthesis to GDS with the clock ECO, 13 minutes on 8 threads) and ran the whole sign-off command (68 minutes) beside
the project's own checks, then the timing tables; the target took 1 h 8 min and exited 0. Route 6's final DEF is byte
for byte the one of flow 2 in record route-6. The sign-off ended:

::

   PASS  drc          3 of 3 items passed, 3001 s
   PASS  ir           2 of 2 items passed, 3101 s
   PASS  mutants      2 of 2 items passed, 3200 s
   PASS  rtl          7 of 7 items passed, 3213 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals are the bench pace (bench_window_cycles 128), the outline (die_area_um2 45,728 against at most 50,400) and
the cells of release 1.1 (synth_cells 92,907 against at most 95,000). The lock check compared the limits and the
locked bench with their locked copies and passed. The run was made with --record, so ``record`` wrote this run's
figures into runs/signoff.csv instead of comparing them, and that file now holds signoff-5's figures (it held
signoff-2's until now).

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff-4 (route 5, release 1.0)
     - Signoff-5 (route 6, release 1.1)
   * - Synthesized cells (sign-off's count)
     - 113,693
     - 92,907
   * - Placed cells, cell area, utilization
     - 130,075, 20,016 um2, 60.9%
     - 112,086, 17,766 um2, 62.1%
   * - Die
     - 274.32 x 183.60 um, 50,365 um2
     - 261.36 x 174.96 um, 45,728 um2
   * - Setup slack, func, SS / TT / FF (ps)
     - +39.5 / +240.0 / +297.5
     - +32.4 / +213.3 / +282.3
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +23.9 / +13.9 / +6.8
     - +22.9 / +14.7 / +8.7
   * - Setup slack, shift, SS (ps)
     - +5,580
     - +5,578
   * - Sign-off's clock skew and port register spread, pix_clk SS (ps)
     - 24.0, 12.3
     - 34.2, 13.4
   * - Static drop, VDD / VSS
     - 1.71% / 2.62% (18.3 mV)
     - 1.55% / 2.24% (15.7 mV)
   * - Power at TT on the workload
     - 54.6 mW: SRAM 35.0, clock 3.6, sequential 8.3, combinational 7.6; leakage 1.1
     - 42.8 mW: SRAM 24.5, clock 3.5, sequential 7.6, combinational 7.1; leakage 1.0
   * - DRC
     - 0 markers in 107 of 532 windows (42,481 in 14 rules that stock blocks break too)
     - 0 markers in 98 of 486 windows (44,592 in 16 rules that stock blocks break too)
   * - LVS
     - passed, metal traced to the pins
     - passed, metal traced to the pins (120,723 nets, none open)
   * - Wire, vias
     - 1,167,919 um, 1,494,812
     - 1,082,126 um, 1,314,418
   * - Mutants, all and control; coverage, lines and branches
     - 90% and 95%; 99.09% and 98.12%
     - 96.7% and 95%; 98.94% and 97.90%
   * - Bench: window_cycles, smallest read margin
     - 128, 239 cycles
     - 128, 221 cycles

The SRAM share of power fell from 35.0 to 24.5 mW because the SRAM clocks now stop with their bank's gate, and the
SRAM's power is what its Liberty view and the assumed 3 mW each give, so that part is an estimate. Sign-off's own skew
figure rose to 34.2 ps with the nested word gates, whose registers sit one clock gate deeper; its clocks check bounds
the port registers' spread (13.4 ps against 50) and the clock slew (33.4 ps at TT against 60), and passed.

The mutant draw is new with the RTL (mutants/mutants.csv lists it). Its survivors are 27, the fused unit's underflow
word (mutant 25 of 1.0's draw), and 102 of the control draw, the pix side's link reset taken from hold alone. The
register unit bench now fails on 102 (run record Bench mutants 2), but sign-off's check runs the top-level bench, which
does not see it. Mutant 32 is the counterpart of 1.0's survivor 30 (the set compare of the reciprocal operand's
register read), and the gaps run now catches it: with the shared unit a reciprocal can wait for its grant, so its
operand is sometimes read from the register file rather than forwarded. The draw holds no counterpart of 1.0's
survivor 19 (a context's gate enable stuck on). Three mutants were set aside by the check's own rule (scan mode or a
RAM's idle pins), and two were proved equivalent.

The project's own checks, run by the same target on route 6:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report on extracted parasitics
     - pass (18 items): pix_clk skew 24.7 ps SS, 28.0 ps FF (bound 30); insertion 353.5 to 378.2 ps SS, 201.4 to
       229.4 ps FF; clock slew 49.9 ps (bound 60); SRAM leads 51.4 to 61.4 ps SS (60 +- 20) and 32.4 to 42.1 ps FF;
       SRAM hold at FF 24.1 to 46.4 ps; hclk skew 1.7 ps
   * - Scan shift, every chain of the routed netlist
     - 33 passed, 0 failed (15 chains of 1,421 flops and the hclk chain of 201)
   * - Four-state reset run, RTL and routed netlist
     - 128 passed, 0 failed
   * - Idle power at TT, gate-level activity, extracted parasitics
     - 8 passed: idle 1.853 mW against workload 18.709 mW, 9.91% (at most 15%); 0 of 265 clock gates pass edges
       while idle
   * - SLVT share
     - 12.5% of 112,086 cells (LVT 16.7%, RVT 70.7%; at most 35%)
   * - Floorplan check
     - pass; region densities 33.2% to 53.3% (at most 75%)
   * - Views check
     - 20 passed, 0 failed; the models within 2.9 ps of the block's port slacks at every corner
   * - Four-state bench (make bench-x)
     - 12 passed, 0 failed
   * - Acceptance run, RTL and routed netlist
     - 2 passed

Clock groups
------------

The clock report's groups section gives each root gate's place, its distance to the centre of its registers, the
buffer levels and the arrivals at the slow and fast corners. The three contexts now stand in bands north to south,
so their gates, all under the pix_clk pin, lie 43 to 172 um from their groups:

::

   group                                               sinks     gate x,y um  dist um levels slow least/mean/most ps     fast least/mean/most ps
   u_solver.g_context\[0\].u_context.u_clock_gate.u_icg   1297   121.5,170.2       43.4  7-9     354.1   359.3   371.1       204.7   209.4   219.1
   u_solver.g_context\[1\].u_context.u_clock_gate.u_icg   1297   124.2,170.2      163.5  7-8     356.1   367.8   373.3       208.2   218.7   223.3
   u_solver.g_context\[2\].u_context.u_clock_gate.u_icg   1297   125.8,169.7      171.7  8-10    353.5   365.6   373.0       206.3   216.3   222.8
   u_solver.u_clock_gate.u_icg                           646   128.1,170.2      152.6  6-8     354.4   369.1   374.8       201.4   220.5   225.1
   u_line_acc.u_total_gate.u_icg                         444   132.5,170.8      179.2  8-9     359.3   367.3   371.3       211.7   220.0   225.8

Each context's 78 word gates hang below its gate and are listed as groups of 32 registers each.

Worst paths
-----------

``make timing-tables`` ranks the paths from sign-off's reports. The ten worst setup paths at SS are the combiner's
lane 2 magnitude (five, from one product_sum bit through 30 stages), the fused units' multiplier inputs and
normalization, and one in the shared reciprocal (error_value to step_value, +38.6 ps); six of them are classed by
the clock skew against them and four by logic depth. The ten worst hold paths at FF are no longer scan links across
delayed leaves: the worst, +8.7 ps, runs inside context 2's fused unit (align_bypass_word to add_bypass_word, two
stages, 26.8 ps of skew against it), and the scan links among them are within one leaf (0.2 to 15.5 ps of skew).

Not checked
-----------

DRC ran on 98 of the die's 486 windows, and ASAP7 has no LVS deck, so no device was extracted. Paths through the
SRAMs and the SRAM's power rest on its typical-only view and assumed power (estimates). The drop is static with ideal
supplies at the M9 pins.
