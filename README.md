# Sardana-GLM

Sardana-GLM is the gray-level matching block of one imaging column of a darkfield wafer inspector's image
processor. For every 32x32 window of a swath, stepped 16 pixels, it fits the affine map from three reference
detector channels to each of three test channels and sends three gains and an offset per test channel to the
defect comparator. Pixels come two per cycle per channel at 1.0 GHz and are never stalled. The block is written in
SystemVerilog and implemented flat in ASAP7 with six 64x256 SRAMs.

![Placement of route 5: the six SRAMs by bank and slice, the standard cells coloured by unit, and the M8 and M9 power straps](runs/placement.png)

The picture is the placement of the final layout of run route-5 (`make picture`), without signal routing. The
cells per unit are tabled in the specification (Sardana-GLM specification, Size by unit), and the routed layout
with every routing layer is [runs/layout.png](runs/layout.png).

## Status

Release 1.0 is signed off. `make signoff` from a clean checkout of commit a60fd09 (run signoff-4) built the block
to GDS and ended **SIGNOFF PASS** (29 checks passed, none failed, five not applicable: frozen, antenna, rebuilt,
levels, faults), and every one of the project's own checks passed on the same layout: the clock report, scan shift,
the four-state reset run, idle power, the SLVT share, the floorplan check, the views check, the four-state bench
and the acceptance run. No item is pending, so signoff/ holds no pending list. All figures below come from that run
unless the row says otherwise; each run is described under [runs/](runs/runs.rst), and runs/signoff.csv holds the
main figures of signoff-2, to which sign-off's record check held this run (all within 2%).

| Target (specification) | Measured | Run |
|---|---|---|
| pix_clk 1.0 GHz, setup uncertainty 30 ps, SS 0.63 V 100 C, 5% OCV | func setup WNS +39.5 ps (SS), +240.0 ps (TT), +297.5 ps (FF), TNS 0; hold WNS +23.9 / +13.9 / +6.8 ps, TNS 0 | signoff-4 |
| hclk 400 MHz, setup uncertainty 75 ps | func setup WNS +660.1 / +851.5 / +952.6 ps, TNS 0; hold WNS +35.0 / +21.1 / +11.7 ps, TNS 0 | signoff-4 |
| Crossings and pix_rst_n, bounded by max delays | +204.4 / +308.5 / +368.3 ps, TNS 0 (no hold check on them) | signoff-4 |
| Modes func and scan shift (shift at 100 MHz) | shift setup WNS pix_clk +5,579.9 / +5,721.9 / +5,799.5 ps, hclk +5,665.2 / +5,755.2 / +5,806.2 ps, TNS 0; shift hold as in func | signoff-4 |
| One window per 128 cycles (bench_window_cycles <= 128) | 128, every window of a 64-line full-rate swath bit-exact, no drop | signoff-4, bench |
| Acceptance: the 64-line full-rate swath bit-exact against the model, RTL and routed netlist | both pass (189 windows, none dropped, window_cycles 128; `make acceptance`) | signoff-4, bench-acceptance-1 |
| Smallest read margin of a burst | 239 cycles | signoff-4, bench |
| About 50,000 placed cells (100,000 in the limits, of which sign-off allows 1.5 times) | 113,341 logic cells of 113,693 synthesized (size check passes), 130,075 placed; more than twice the plan | signoff-4 |
| Six 64x256 SRAMs | six fakeram7_64x256 in three slice columns | route-5 |
| Outline 1.5:1, long side east-west, 54% starting utilization; die at most 50,400 um2 | core 270.00 x 179.28 um, die 274.32 x 183.60 um (50,365 um2), 53.92% at start, 60.9% at sign-off | route-5, signoff-4 |
| Pins: pixels west, coefficients east, AHB and clocks north | floorplan check and views check pass | route-5, views-3 |
| Signals on M1 to M7, power on M8 and M9 | signals routed on M2 to M7 with no marker; supply on M1, M2, M8 and M9 | signoff-4 |
| Static IR drop 3% per rail, 3 mW per SRAM | VDD 1.71%, VSS 2.62% (18.3 mV), fed at the block's M9 pins | signoff-4 |
| DRC and LVS | DRC clean in the 107 of 532 windows that the deck checks (42,481 markers in 14 rules that stock blocks break too); LVS passes (metal traced to every pin, no device extraction in ASAP7) | signoff-4 |
| Equivalence and gate-level runs | routed netlist proved equal to the synthesized one; RTL check 7 of 7 (1,884 of 68,622 points by 20,000 random cycles); bench on both netlists from three random starts and all ones | signoff-4 |
| Clock-domain crossings | 203 crossings, all with a listed scheme | signoff-4 |
| SLVT at most 35% of cells | 14.7% of the routed design (LVT 13.2%, RVT 72.1%) | signoff-4 (own check) |
| Idle standard-cell power at most 15% of full load at TT | 10.76% (2.148 of 19.972 mW), gate-level activity of the bench on the routed netlist with its parasitics | signoff-4 (own check) |
| Clock skew and insertion delay (own report, 30 ps bound); SRAM clocks 60 +- 20 ps ahead of their registers | pix_clk skew 22.7 ps (SS) and 22.5 ps (FF), insertion 325 to 347 ps (SS) and 191 to 214 ps (FF); SRAM leads 57.8 to 63.5 ps (SS) and 40.8 to 43.2 ps (FF); SRAM hold at FF 23.0 to 46.1 ps; hclk skew 1.1 ps | signoff-4 (own check), clock-1 |
| Full scan, 16 chains, chains 0 to 14 within 5% | 15 chains of 1,472 or 1,473 flops and one hclk chain of 201; every chain of the routed netlist shifts in simulation (33 items) | route-5, signoff-4 (own check) |
| No control output unknown after reset (four-state) | none unknown after any order of the resets, RTL and routed netlist (128 items) | signoff-4 (own check) |
| Mutants: 85% of 30, 70% of 20 in control logic | 90% (27 of 30) and 95% (19 of 20) | signoff-4, bench-mutants-1 |
| Coverage: 90% of lines and branches | 99.09% of lines, 98.12% of branches, in CI | signoff-4 |

Timing is given by capture clock, mode and corner (SS / TT / FF) from the sign-off run's endpoint slacks; no
endpoint fails anywhere, so every TNS is 0. The record [runs/signoff-4.rst](runs/signoff-4.rst) lists the ten worst
setup paths at SS (nine limited by logic depth in the fused units and a combiner lane, one by clock) and the ten
worst hold paths at FF (scan links), with the next change for each class. Hold at FF, +6.8 ps, is 1.7 ps below
signoff-2's: the clock ECO repairs hold to 10 ps on the flow's extraction, which reads it 3.2 ps better than
sign-off's does.

What sign-off left out or estimated, from its notes: DRC checks a fifth of the die's windows; ASAP7 has no LVS
deck, so no device is extracted; the SRAM has only a typical timing view and an assumed power, so paths through it
and the drop are estimates; the drop is static with ideal supplies at the M9 pins, so the chip's own grid above
them is not counted; power leaves out glitches.

The clock tree is closed by an ECO stage on the routed design (record clock-1). Balance set on placement
estimates did not survive routing: the gated groups came 16 to 47 ps earlier once extracted, each by a different
amount, and the global route's estimate did not predict it. The ECO delays each early leaf and each SRAM clock on
the extracted parasitics, routes the changes and repairs hold. The skew meets its bound with 7.3 ps to spare at
SS. The clock report reads the flow's extraction; sign-off's own figure on its extraction is 24.0 ps.

Known weaknesses: the block is more than twice the plan's 50,000 cells, most of it in the solver's three contexts
(74,704 of 113,699 cells; Sardana-GLM specification, Size by unit). Three mutants survive in sign-off's draw: a
context's clock-gate enable stuck on, which only the four-state RTL runs of the bench see (`make bench-x` counts
gated clock edges of idle contexts, which sign-off's bench does not reach), an underflow bit of the fused unit and
a reciprocal operand path of the solver, for each of which bench-mutants-1 gives an argument, without a formal
proof, that no output can change; survivor 102 of the control draw was not examined. The directed floor case
covers the floor's mantissa bits, not its sign and exponent. The idle power check's line that counts gates passing
edges while idle counts the tree's leaf drivers instead (it prints 91 of 29); its verdict does not use that line.
The block's hold at FF is +6.8 ps in sign-off, below the flow's 10 ps margin, on scan links whose capture leaf the
ECO made later (runs/signoff-4.rst). The first closing run (route 4, sign-off run signoff-3) failed on the drop at
two SRAM clock buffers that stood together on one short row; route 5 gives each SRAM one buffer beside its tap
and one beside its pin (record signoff-3). The SLVT share rose from 10.1% to 14.7% with the ECO's delay cells. A
chain
reordering fault in route 1 broke 95 registers without failing the scan shift or four-state runs; the gate-level
workload run and sign-off's equivalence check found it.

## Release 1.0

Release 1.0 is commit a60fd09. Its figures are those of `make signoff` run from a clean checkout of that commit
with an empty build folder (run signoff-4, 1 h 37 min on 8 threads, SIGNOFF PASS); later commits change only
documents (this README, doc/ and runs/) and remove signoff/pending, whose one row, the clock report, this run
closed. `make views` writes the hand-off views into `build/flow/views` from the final database, then checks them
(`make views-check`, run views-3: 20 passed, 0 failed):

| View | File | Size |
|---|---|---|
| LEF abstract, CLASS BLOCK 274.32 x 183.60 um, signal pins on M4 and M5, VDD and VSS on M9 | sardana_glm.lef | 0.4 MB |
| Liberty timing models of the functional mode at SS, TT and FF, one session a corner | sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib | 1.0 MB each |
| Netlist for simulation, without taps, decaps and fillers | sardana_glm.v | 18 MB |
| Routed netlist with every physical cell | sardana_glm_routed.v | 25 MB |
| Parasitics (one RC corner, the kit's only extraction rules) | sardana_glm.spef | 207 MB |
| GDS with the standard cells merged; the six fakeram7_64x256 cells are empty and must be replaced by the integrator | sardana_glm.gds | 192 MB |
| Standalone mode SDCs, port budgets written as numbers | sardana_glm_func.sdc, sardana_glm_shift.sdc | 0.2 MB each |

The integration notes (Sardana-GLM integration notes) give the pin map, abutment, clocks and resets, port
budgets, scan, power and the SRAM's assumptions. The RTL, the reference model (tb/glm_model_pkg.sv), the testbench
and the flow scripts are in this repository.

## RTL freeze

The RTL is frozen at commit 231fdd6. Since then rtl/ changed once, for a failing test: two assertions that fired
on unknown state before the first reset in the four-state simulator are now disabled until the reset is a known 0
(f3098e2, an assertion change only; bench-x-1). The frozen netlist (synthesis of route 1, rebuilt identically in
route 4) has 113,699 cells by the synthesis count (113,693 by sign-off's), 22,288 of them registers. Its LEF
outlines cover 26,100 um2: 16,763 um2 of standard cells and 9,337 um2 of macros (six SRAMs of 33.25 x 46.8 um).
At 54% starting utilization and 1.5:1 that gives a core of 270.00 x 179.28 um (48,406 um2, 53.92%, on the 2.16 um
grid) and a die of 274.32 x 183.60 um with one grid step of margin on each side; the die area is now one of the
specification's limits.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench, coverage and mutant checks beside the flow through placement, the floorplan check, the equivalence proof of
the placed netlist against the RTL, the early sign-off of the constraints and taps, the unit benches and every
bench run in the four-state simulator. It took 24.5 minutes on 15 cores for commit b9e7245, beside a `make signoff` run.

`make signoff` builds the block from a clean checkout to GDS (about 12 minutes on 8 threads, the clock ECO
included), runs the whole sign-off command, and beside it the project's own checks on the final layout: the
floorplan check, the SLVT share, the clock report, scan shift, the four-state reset run, idle power, the views and
their check, the four-state bench and the acceptance run; then the timing tables and worst paths from sign-off's
reports (`make timing-tables`). Stage targets restart from the saved database of the previous stage: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, and the checks `check-floorplan`, `equivalence`,
`early`, `unit`, `vt-share`, `clock-report`, `scan-shift`, `reset-x`, `idle-power`, `bench-x`, `acceptance`,
`views`, `views-check`, `timing-tables` and `picture`. A stage is redone when the contents of its committed inputs
change (content stamps under the build folder), not their dates. The build folder is `build/`, which is best made
a link to a cache folder outside the checkout.

The project needs the installed sign-off command (`signoff`, configured in [signoff/](signoff/)), Verilator,
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform, KLayout's Python module, and the synthesis, layout, simulation
and equivalence tools that [tools/](tools/README.rst) names with their versions.

## Contents

| Folder | What it holds |
|---|---|
| doc/ | specification, interface, floorplan, integration notes and the design review |
| rtl/ | the RTL, one module per file |
| tb/ | reference model, top-level testbench, unit benches and the library-cell models |
| tests/ | test inputs written here (tests/cases) and the FP vector generator |
| constraints/ | SDC by mode, and the flow's and the views' variants |
| flow/ | layout settings and scripts |
| scripts/ | the floorplan check, clock report, views check, timing tables, chain tracing, cell models, idle power, GDS merge, the layout pictures and the cell table by unit |
| signoff/ | the specification's limits and the sign-off configuration |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
