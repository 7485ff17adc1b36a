Runs
====

Up to placement, timing is at the slow corner with ideal clocks and estimated wires, hold is not judged, and
overflow is the global placer's density overflow. The clock tree runs give both corners on placement estimates, and
the global routes both corners on their own parasitics and the router's overflow in tracks. ``signoff.csv`` holds
the main figures of the whole sign-off run signoff-5 (release 1.1), written by ``make signoff SIGNOFF_ARGS=--record``,
which passes --record to ``signoff run``; it held signoff-2's figures until then. Later runs are held to it, and it is
not edited by hand. Since signoff-7 it also holds release 1.2's figures under the name sardana_glm_flat_irq, written
by ``make signoff FLAT_IRQ_SIGNOFF_ARGS=--record``. Since signoff-9 the rows of sardana_glm are release 1.3's, and
since signoff-10 the rows of sardana_glm_config_done are release 1.4's, both written by ``make signoff
SIGNOFF_ARGS=--record``.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `floorplan-m8-over-rows <floorplan-m8-over-rows.rst>`_
     - floorplan, stopped in the power grid (PDN-0179)
     - not run
     - not run
     - not run
     - not run
     - not run
     - core 267.84 x 179.28 um
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - pix_clk -89.9, hclk +591.7, crossings +257.1
     - pix_clk -907.9, hclk 0
     - not judged
     - 0.099
     - not run
     - 18,976 um2 of cells, 59.3% utilization
   * - `check-floorplan-bad-input <check-floorplan-bad-input.rst>`_
     - floorplan check, failing as meant (4 items)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `early-1 <early-1.rst>`_
     - early sign-off on place-1, sdc failing on ports without limits
     - 
     - 
     - 
     - 
     - 
     - 
   * - `synth-effort <synth-effort.rst>`_
     - detailed placement, medium and high synthesis effort on one RTL
     - pix_clk -91.0 against -47.3
     - pix_clk -5,805.7 against -210.0
     - not judged
     - 0.099
     - not run
     - 59.5% against 59.6% utilization
   * - `place-2 <place-2.rst>`_
     - detailed placement
     - pix_clk -35.7, hclk +598.9, crossings +312.3
     - pix_clk -62.6, hclk 0
     - not judged
     - 0.100
     - not run
     - 19,160 um2 of cells, 59.7% utilization
   * - `place-3 <place-3.rst>`_
     - detailed placement, floorplan check passed
     - pix_clk -53.4, hclk +573.7, crossings +313.9
     - pix_clk -88.1, hclk 0
     - not judged
     - 0.099
     - not run
     - 19,197 um2 of cells, 59.7% utilization
   * - `equivalence-1 <equivalence-1.rst>`_
     - equivalence of place-3 and place-4 with the RTL: equivalent (runs 5 and 6)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `solver-size <solver-size.rst>`_
     - solver synthesized alone at four sizes; 3 x 3 kept
     - 
     - 
     - 
     - 
     - 
     - solver 81,279 cells at 3 x 3
   * - `place-4 <place-4.rst>`_
     - detailed placement with setup repair, floorplan check and equivalence passed
     - pix_clk +7.6, hclk +600.7, crossings +217.4
     - 0
     - not judged
     - 0.099
     - not run
     - 59.8% utilization
   * - `scan-shift-1 <scan-shift-1.rst>`_
     - scan shift on placement 4: 16 chains of 1,472 to 1,473 and 201 flip-flops, 33 passed, 0 failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - `reset-x-1 <reset-x-1.rst>`_
     - four-state reset from unknown, RTL and placement 4: 128 passed, 0 failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - `cts-1 <cts-1.rst>`_
     - clock tree, stopped in the constraint check on unread AHB inputs
     - not written
     - not written
     - 8,639 endpoints under the 15 ps margin before repair
     - not routed
     - not run
     - not written
   * - `cts-2 <cts-2.rst>`_
     - clock tree, repair and detailed placement
     - pix_clk -57.4 (slow), +202.7 (fast)
     - -968.7 (slow)
     - +12.3 (slow), +4.8 (fast)
     - not routed
     - not run
     - 62.2% utilization
   * - `grt-1 <grt-1.rst>`_
     - global route on cts-2, failing on overflow
     - -72.7 (slow)
     - -1,513.9 (slow)
     - -3.6 (slow, 1 endpoint), +0.2 (fast)
     - 4,796 tracks
     - not run
     - 62.2% utilization
   * - `cts-3 <cts-3.rst>`_
     - clock tree with setup repair at 10% of area per 1% of period
     - pix_clk +5.2, crossings -15.9 (slow)
     - -1,241.0 (slow, scan_en crossings)
     - +18.3 (slow), +9.2 (fast)
     - not routed
     - not run
     - 62.4% utilization
   * - `cts-4 <cts-4.rst>`_
     - clock tree, met at both corners; clock report failing on skew and one SRAM lead
     - +10.7 (slow), +200.2 (fast)
     - 0
     - +18.1 (slow), +9.3 (fast)
     - not routed
     - not run
     - 62.1% utilization, 137,139 cells
   * - `grt-3 <grt-3.rst>`_
     - global routes 2 and 3 on cts-4, failing on overflow
     - -11.8 and -13.6 (slow)
     - -44.3 and -50.9 (slow)
     - -1.3 and -2.7 (fast)
     - 1,054 and 56 tracks
     - not run
     - 62.1% utilization
   * - `cts-5 <cts-5.rst>`_
     - clock tree on place-4 with the scan chains ordered by clock leaf
     - pix_clk +2.9, crossings -16.8 (slow, from scan_en)
     - -963.9 (slow, scan_en to hclk registers)
     - +16.3 (slow), +9.5 (fast)
     - not routed
     - not run
     - 61.1% utilization, 128,841 cells
   * - `grt-4 <grt-4.rst>`_
     - global route on cts-5, failing on overflow under the power straps
     - -21.1 (slow)
     - -276.5 (slow)
     - -0.2 (slow), +2.0 (fast)
     - 62 grid cells
     - not run
     - 61.1% utilization
   * - `grt-5 <grt-5.rst>`_
     - flow rebuilt with narrow supply stacks; global route with no overflow after repair (trial b)
     - +18.5 (slow)
     - 0
     - +22.1 (slow), +10.1 (fast)
     - 0
     - not run
     - 60.5% utilization, 129,484 cells
   * - `route-1 <route-1.rst>`_
     - synthesis to GDS; detailed route clean, but 95 registers wrong through the chain reordering (replaced)
     - +28.1 (slow), +275.9 (fast), router's extraction
     - 0
     - +25.4 (slow), +9.8 (fast)
     - 0
     - 0 markers
     - 60.4% utilization, 128,721 cells before fill
   * - `route-2 <route-2.rst>`_
     - clock tree to GDS on route 1's placement, chain ends mended; detailed route clean
     - +17.5 (slow), +295.0 (fast), router's extraction
     - 0
     - +23.3 (slow), +9.6 (fast)
     - 0
     - 0 markers
     - 60.5% utilization, 129,345 cells before fill
   * - `signoff-1 <signoff-1.rst>`_
     - whole sign-off on route 2: SIGNOFF FAIL, 26 passed; ir, drc and record failed
     - +19.7 (func SS), +5,601 (shift SS)
     - 0
     - +9.5 (FF)
     - 0
     - 44 markers (M7.W.2), LVS passed
     - 60.5% utilization, 129,345 cells
   * - `route-3 <route-3.rst>`_
     - floorplan to GDS with VDD edge straps and four-cut SRAM stacks; detailed route clean
     - +33.3 (slow), +269.5 (fast), router's extraction
     - 0
     - +21.9 (slow), +7.7 (fast)
     - 0
     - 0 markers
     - 60.5% utilization, 128,738 cells before fill
   * - `signoff-2 <signoff-2.rst>`_
     - whole sign-off on route 3: SIGNOFF PASS, 28 passed
     - +39.0 (func SS), +5,593 (shift SS)
     - 0
     - +8.5 (FF)
     - 0
     - 0 markers in 107 of 532 windows, LVS passed
     - 60.5% utilization, 128,738 cells
   * - `idle-power-1 <idle-power-1.rst>`_
     - idle power on placement 4 at TT, gate-level activity: 0.975 mW idle against 16.315 mW workload, 5.98%
       (at most 15%), 5 passed, 0 failed
     - 
     - 
     - 
     - 
     - 
     - 
   * - `paths-signoff-2 <paths-signoff-2.rst>`_
     - timing tables by clock, mode and corner and the ten worst paths of signoff-2 (func SS setup: four clock-limited,
       six logic depth; FF hold: ten scan links)
     - pix_clk +39.0, hclk +663.7, crossings +214.2 (func SS)
     - 0 in every mode and corner
     - pix_clk +8.5, hclk +11.6 (func FF)
     - 
     - 
     - 
   * - `views-1 <views-1.rst>`_
     - views and views check on route 3: 20 passed, 0 failed; fails on a pin moved to the east edge and on a cut
       model arc
     - models within 4.1 ps of the block's port slacks
     - 
     - 
     - 
     - 
     - LEF 274.32 x 183.60 um
   * - `bench-x-1 <bench-x-1.rst>`_
     - every bench run on the RTL in four states: 12 passed after two assertions were qualified by reset (12 failed
       before)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bench-floor-1 <bench-floor-1.rst>`_
     - directed floor case, independent of the seed; fails on both off-by-one compares and on all 46 stuck mantissa
       bits of the floor
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bench-mutants-1 <bench-mutants-1.rst>`_
     - mutants after the new checks: 27 of 30 (90%), 19 of 20 in control logic; arguments for survivors 25 and 30
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bench-acceptance-1 <bench-acceptance-1.rst>`_
     - acceptance run, workload swath on the RTL and on route 3's final netlist: 2 passed, window_cycles 128, 189
       windows, none dropped
     - 
     - 
     - 
     - 
     - 
     - 
   * - `clock-1 <clock-1.rst>`_
     - clock tree 6 (attempt 1) and clock ECO 1 (attempt 2) on place-4's settings; clock report passes after the ECO
       (skew 29.1 ps SS, 23.1 ps FF, SRAM leads 48.8 to 59.2 ps)
     - +27.1 (slow) routed, +21.2 (slow) after the ECO, router's extraction
     - 0
     - +9.8 (fast) routed, +10.1 (fast) after the ECO
     - 0
     - 0 markers
     - 60.1% utilization at the tree, 1,259 delay and 14 hold cells in the ECO
   * - `views-3 <views-3.rst>`_
     - views and views check on route 5, from make signoff: 20 passed, 0 failed
     - models within 4.0 ps of the block's port slacks
     - 
     - 
     - 
     - 
     - LEF 274.32 x 183.60 um, as in views-1
   * - `signoff-3 <signoff-3.rst>`_
     - make signoff on a clean clone of 1b8835b, route 4: SIGNOFF FAIL, 27 passed; ir failed (VSS 3.28%, VDD 2.94%
       at two SRAM clock buffers on one row); all own checks passed
     - +28.6 (func SS)
     - 0
     - +9.0 (FF)
     - 0
     - 0 markers in 107 of 532 windows, LVS passed
     - 60.9% utilization, 19,907 um2 of cells
   * - `signoff-4 <signoff-4.rst>`_
     - make signoff on a clean clone of a60fd09, route 5 (release 1.0): SIGNOFF PASS, 29 passed; every own check
       passed, clock report included (skew 22.7 ps SS)
     - +39.5 (func SS), +5,580 (shift SS)
     - 0
     - +6.8 (FF)
     - 0
     - 0 markers in 107 of 532 windows, LVS passed
     - 60.9% utilization, 130,075 cells, 20,016 um2 of cells
   * - `context-1 <context-1.rst>`_
     - one solver context synthesized alone and broken down by function (1.0: 25,258 cells, 47% in the register sets
       and around them); three changes: word clock gates, one shared reciprocal, port order and line accumulator
       gates; 113,699 to 92,913 synthesized cells, solver pace 11.11 cycles a window
     - pix_clk +17.0, +15.3, +10.2 (SS, placement, attempts 1 to 3)
     - 0
     - not judged
     - 
     - not run
     - 111,955, 106,868 and 101,652 placed cells
   * - `bench-mutants-2 <bench-mutants-2.rst>`_
     - control mutant 102 caught by a link-order check in the register bench; mutants 25 and 30: proofs not
       equivalent at unit level, undecided at the level of their arguments (arguments stand, unproved); floor sign
       and exponent cases fail on all 19 faulted copies
     - 
     - 
     - 
     - 
     - 
     - 
   * - `idle-power-2 <idle-power-2.rst>`_
     - SRAM clocks behind their bank's gate, on release 1.0's RTL otherwise; idle 8.95% (from 10.76%); the gate line
       counts clock gates and fails on a gate held open; clock slew 61.9 ps failed the clock report there
     - 
     - 
     - 
     - 
     - 
     - IR VDD 2.24%, VSS 2.62%
   * - `scan-hold-1 <scan-hold-1.rst>`_
     - scan chains reordered on the balanced leaves in the clock ECO, on route 5's routed database: sign-off hold at FF
       +9.1 ps (from +6.8)
     - +38.3 (func SS, sign-off slack check)
     - 0
     - +9.1 (FF)
     - 
     - 0 router violations
     - 46 hold cells in the ECO
   * - `place-5 <place-5.rst>`_
     - each solver context and the output in a region for the first global placement, on release 1.0's netlist;
       attempt 5b kept (regions released before scan stitching)
     - pix_clk +16.8 (SS, placement), +22.1 (global route)
     - 0
     - 
     - 0 (1.1% of the die over capacity)
     - 
     - 1,036,984 um of placed wire
   * - `route-6 <route-6.rst>`_
     - the area-recovered netlist to GDS: flow 1 with release 1.0's scripts (hold FF +6.4 ps in sign-off, clock slew
       62.1 ps failed), flow 2 with release 1.1's (scan link buffers after an ECO at -78.3 ps; clock report passes)
     - +60.4 (flow 1, sign-off SS); +23.6 (flow 2, flow's extraction)
     - 0
     - +6.4 (flow 1, sign-off FF); +10.1 (flow 2, flow's FF)
     - 0
     - 
     - die 261.36 x 174.96 um, 54.17% at start
   * - `signoff-5 <signoff-5.rst>`_
     - make signoff SIGNOFF_ARGS=--record on a clean clone of d08ff1e, route 6 (release 1.1): SIGNOFF PASS, 28
       passed (record written, not compared); every own check passed; runs/signoff.csv now holds this run's figures
     - +32.4 (func SS), +5,578 (shift SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 markers in 98 of 486 windows, LVS passed
     - 62.1% utilization, 112,086 cells, 17,766 um2 of cells
   * - `rebuild-1 <rebuild-1.rst>`_
     - make signoff on a clean clone of a60fd09 (release 1.0) on a new machine: SIGNOFF PASS, 28 passed (lock not
       applicable, no locked copy beside the clone), record 21 of 21 against that commit's runs/signoff.csv
     - +39.5 (func SS)
     - 0
     - +6.8 (FF)
     - 0
     - as signoff-4
     - 130,075 cells, as signoff-4
   * - `signoff-6 <signoff-6.rst>`_
     - make signoff on a clean clone of e52b09c (release 1.1's design) on a new machine: SIGNOFF PASS, 29 passed,
       record 21 of 21 against signoff-5's figures; every own check passed
     - +32.4 (func SS)
     - 0
     - +8.7 (FF)
     - 0
     - as signoff-5
     - 112,086 cells, as signoff-5
   * - views-4
     - views and views check on route 6, from make signoff (signoff-5): 20 passed, 0 failed
     - models within 2.9 ps of the block's port slacks
     - 
     - 
     - 
     - 
     - LEF 261.36 x 174.96 um
   * - `bench-flat-irq-1 <bench-flat-irq-1.rst>`_
     - release 1.2's bench patch: the FLAT cases in the regs run, each failing on its broken RTL copy (17 copies);
       function checks of the patched copy pass (a first patch with a thirteenth run failed the design check)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `eco-flat-irq-1 <eco-flat-irq-1.rst>`_
     - ECO on release 1.1's final database: 34 cells and 2 flops added, 7 gates removed, none moved, 111 nets
       routed again (124 by the frozen check), chain 15 203 flops
     - +23.6 (flow, SS)
     - 0
     - +10.1 (flow, FF)
     - 0
     - 0 (router)
     - 112,115 cells
   * - `drc-classes-1 <drc-classes-1.rst>`_
     - the stock DRC rule classes of releases 1.0, 1.1 and 1.2 by rule; the two rules that only 1.1 showed come from
       two kit cells' layouts, in windows that 1.0's sample did not draw
     - not run
     - not run
     - not run
     - not run
     - 42,481 / 44,592 / 44,612 stock markers
     - 
   * - `signoff-7 <signoff-7.rst>`_
     - make signoff on a clean clone of 03d0b9d: release 1.1 SIGNOFF PASS, 29 passed, record 21 of 21; release 1.2
       (ECO) SIGNOFF PASS, 29 passed, frozen and ECO goals included, figures recorded; every own check passed on
       both layouts; views-5 (the ECO's views) 20 passed
     - +32.4 (func SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0 (44,612 stock markers)
     - 112,115 cells
   * - `bench-unit-regs-1 <bench-unit-regs-1.rst>`_
     - the register unit bench extended until it fails on all 17 broken register-block copies (4 passed before);
       23,049 checks pass on the RTL
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `clock-2 <clock-2.rst>`_
     - release 1.3's first build: clock report failed at SS (pix_clk skew 35.7 ps), two leaves late from delay
       cells set far from their chains; the clock ECO takes those cells out after routing: 26.2 / 22.2 ps
     - +21.1 (flow, SS)
     - 0
     - +10.0 (flow, FF)
     - 0
     - 0 (router)
     - 114,595 cells
   * - `spare-check-bad-input <spare-check-bad-input.rst>`_
     - the spare check on release 1.3's layout passes, and fails on seven bad copies (a spare moved, an output
       loaded, a version bit moved, a flop's clock on a leaf or on a flop's output, a flop on a chain, a record cut)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `version-trial-1 <version-trial-1.rst>`_
     - version byte set to 0x02 by rewiring two nets on a copy of release 1.3's final database; frozen check with
       base layers kept passes, no router violation, ID reads 0x474C4D02
     - not run
     - not run
     - not run
     - not run
     - 0 (router)
     - no cell changed
   * - `drc-classes-2 <drc-classes-2.rst>`_
     - stock DRC rule classes of release 1.3 (48,081 markers in 15 rules) with the nets of every routing-rule
       marker
     - not run
     - not run
     - not run
     - not run
     - 48,081 stock markers
     -
   * - `signoff-8 <signoff-8.rst>`_
     - first release 1.3 candidate, spare flops on the clock trees: make signoff on a clean clone of c55e790,
       SIGNOFF PASS, 28 passed; every own check passed; dropped for signoff-9 once tied spare clocks were seen to
       pass the constrained check
     - +32.1 (func SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0 (47,636 stock markers)
     - 114,595 cells
   * - `signoff-9 <signoff-9.rst>`_
     - release 1.3: make signoff on a clean clone of 9eb895f, SIGNOFF PASS, 28 passed, figures recorded; every own
       check, the spare check and the version trial passed; views 20 passed
     - +60.0 (func SS)
     - 0
     - +7.9 (FF)
     - 0
     - 0 (48,081 stock markers)
     - 115,629 cells
   * - `bench-config-done-1 <bench-config-done-1.rst>`_
     - release 1.4's test patch: the unit bench and the top-level bench test CONFIG_DONE and ID 0x474C4D02 from the
       interface document; every case fails on a broken copy of the RTL; function checks pass, mutants as signoff-9
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `spare-check-bad-input-2 <spare-check-bad-input-2.rst>`_
     - the spare check reads the database: passes on release 1.3 and on a used copy, fails on each new fault
       (status FIRM or PLACED, dont_touch cleared, a used spare left tied, a used flop on pix_clk or off the chain)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `mask-diff-1 <mask-diff-1.rst>`_
     - masks and DRC windows of a metal-only change, on the version trial: M1 to M5 differ in the DEF, V1 to M5 in
       the GDS, all in one drawn window; fails on five bad inputs
     - not run
     - not run
     - not run
     - not run
     - not run
     - no cell changed
   * - `eco-config-done-1 <eco-config-done-1.rst>`_
     - release 1.4's ECO on release 1.3's final database: 14 spare gates and 3 spare flops rewired, version bits 0
       and 1 moved, 45 nets rerouted, frozen check with base layers kept passes, 12 masks (V1 to M7) changed
     - +659.3 (hclk SS, new logic)
     - 0
     - +26.5 (FF, new logic)
     - 0
     - 0 (router)
     - no cell changed
   * - `signoff-10 <signoff-10.rst>`_
     - release 1.4: make signoff on a clean clone, release 1.3 rebuilt to signoff-9's DEF, then the ECO; SIGNOFF
       PASS on both configurations, figures recorded; every own check passed on both layouts
     - +60.0 (func SS)
     - 0
     - +6.5 (FF)
     - 0
     - 0 (48,087 stock markers)
     - 115,629 cells
   * - `drc-draws-1 <drc-draws-1.rst>`_
     - eight more draws of the sign-off command's DRC on release 1.4's layout (seeds 2 to 9): all pass; 11 of the
       12 windows with changed shapes drawn, 14 of 3,540 shapes in none
     - not run
     - not run
     - not run
     - not run
     - 0 (drawn windows)
     - no cell changed
   * - `bench-mutants-3 <bench-mutants-3.rst>`_
     - the eight survivors of the seed 2 mutant draw (25 of 30, 17 of 20): 14, 27 and 94 killed by new unit tests,
       20 and 29 by the unit benches as they were; 8 equivalent by a sweep of every significand; 92 and 105 change
       no output, argued
     - not run
     - not run
     - not run
     - not run
     - not run
     - no cell changed
   * - `clock-gates-1 <clock-gates-1.rst>`_
     - clock tree, before and after timing the root gates early at placement
     - gate enables -71.2 before, +35.3 after
     - 60 endpoints failing before
     - not judged
     - not run
     - not run
     - not run
   * - `repair-plan-1 <repair-plan-1.rst>`_
     - trial flows to GDS on the folded sources: the tree, the repair settings, the power recovery and the clock ECO
       target; x2 and x3 also through sign-off's power, slack and clocks
     - start -32.0 (scan_out[8]); x2 +15.8 flow, +28.0 sign-off; e2 +20.1 flow
     - 0 on x2, x3, e2
     - +9.3 (x2 sign-off, FF)
     - 0 to 2 (x1 stopped at 2)
     - not run
     - 3,797 delay cells at the start, 263 to 719 in the trials
   * - `spare-check-bad-input-3 <spare-check-bad-input-3.rst>`_
     - the spare check on a final database with dont_touch on one spare clock gate: fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - no cell changed
   * - `signoff-12 <signoff-12.rst>`_
     - release run of commit 1e2a4a2 (release 1.5, after signoff-11 of 6b3329c was stopped on swapped taps): SIGNOFF
       FAIL, electrical (32 pins over the slew limit at SS); every own check passed
     - +23.2 (func SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0 (49,567 stock markers)
     - 111,860 cells, 17,916 um2
   * - `burst-pace-1 <burst-pace-1.rst>`_
     - the workload bench run on the RTL with a probe of read and beat times, at both comparator paces: 12.63 cycles
       a window at the reads, 12.66 and 12.77 at the ports, last read 809 cycles after the row's last line starts
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - `signoff-13 <signoff-13.rst>`_
     - release run of commit 5475317 (release 1.5) with the floorplan and scan check on the final database: SIGNOFF
       OPEN, electrical on its pending row (1 pin at SS 3.1 ps over the slew limit); every own check passed
     - +23.2 (func SS)
     - 0
     - +10.1 (FF)
     - 0
     - 0 (49,567 stock markers)
     - 111,860 cells, 17,916 um2
   * - `bench-mutants-4 <bench-mutants-4.rst>`_
     - the mutant that leaves the shared reciprocal's turn with the context just granted: every top-level bench run
       passes on it (beats move by up to 12 cycles, read margin 220 against 221); killed by the solver unit bench's
       new turn check (68 wrong grants at seed 1, 0 on the RTL)
     - not run
     - not run
     - not run
     - not run
     - not run
     - no cell changed
