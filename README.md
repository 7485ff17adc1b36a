# Sardana-GLM

Sardana-GLM is the gray-level matching block of one imaging column of a darkfield wafer inspector's image
processor. For every 32x32 window of a swath, stepped 16 pixels, it fits the affine map from three reference
detector channels to each of three test channels and sends three gains and an offset per test channel to the
defect comparator. Pixels come two per cycle per channel at 1.0 GHz and are never stalled. The block is written in
SystemVerilog and implemented flat in ASAP7 with six 64x256 SRAMs.

![Placement of route 6: the six SRAMs by bank and slice, the standard cells coloured by unit, the three solver contexts in bands east of slice 2, and the M8 and M9 power straps](runs/placement.png)

The picture is the placement of the final layout of run route-6, release 1.1 (`make picture`), without signal
routing; drawn from release 1.2's final layout it is the same. The three solver contexts stand in bands from north to south east of slice 2, and the coefficient output in
a column against the east edge. The cells per unit are tabled in the specification (Sardana-GLM specification, Size
by unit), and the routed layout with every routing layer is [runs/layout.png](runs/layout.png).

## Status

Release 1.2 is signed off. It adds IRQ_STATUS and IRQ_ENABLE bit 4, FLAT, which follows the FLAT_WINDOWS counter
(Sardana-GLM interface, Interrupts), as a functional ECO on release 1.1's routed design. `make signoff
FLAT_IRQ_SIGNOFF_ARGS=--record` from a clean checkout of commit 03d0b9d with an empty build folder (run signoff-7,
70 minutes on 8 threads, exit 0) rebuilt release 1.1 and ran the sign-off command on it, **SIGNOFF PASS** with 29
checks passed and its record of 21 figures held to signoff-5's, then built the ECO and ran the sign-off command on
signoff/sardana_glm_flat_irq.toml, **SIGNOFF PASS** with 29 passed, the frozen check and the ECO's goals included
(not applicable: antenna, rebuilt, levels, faults, and record, since the run wrote the ECO's figures into
runs/signoff.csv). Every one of the project's own checks passed on both layouts: the floorplan check, the SLVT
share, the clock report, scan shift, the four-state reset run, idle power, the views and their check, the
four-state bench and the acceptance run. No item is pending, so signoff/ and tb/ hold no pending list. The figures
below come from signoff-7; each run is described under [runs/](runs/runs.rst). Later commits than 03d0b9d change
only documents, run records, runs/signoff.csv and the report target `flat-irq-paths`.

The ECO against its goals (sign-off's frozen check, run record ECO flat interrupt 1):

| Figure | Goal | Release 1.2 |
|---|---|---|
| cells_moved | at most 0 | 0 |
| cells_added | at most 300 | 36 (34 logic cells, 2 flops) |
| cells_removed | at most 100 | 7 (the old cones' gates left without loads; fill cells are not counted) |
| cells_resized | none set | 0 |
| nets_rerouted | at most 1,200 | 124 |
| synth_cells | at most 95,000 | 92,748 |

Release 1.1 (commit d08ff1e) stays buildable: its design files are unchanged, and `make signoff` rebuilds and
signs it off before the ECO, as signoff-7 did. Release 1.0 (commit a60fd09) stays buildable too (run rebuild-1).
The landed repository holds main alone, so each release is named by its commit.

### Release 1.1 against release 1.2

| Figure | Release 1.1 (signoff-7, as signoff-5) | Release 1.2 (signoff-7) |
|---|---|---|
| Synthesized cells (sign-off's count); placed cells | 92,907; 112,086 | 92,748; 112,115 |
| Cell area; utilization at sign-off | 17,766 um2; 62.1% | 17,770 um2; 62.1% |
| Outline, pins, SRAMs, power grid, placement of the start cells, clock tree | | unchanged (frozen check) |
| func pix_clk setup WNS, SS / TT / FF | +32.4 / +213.3 / +282.3 ps | +32.4 / +213.9 / +283.4 ps |
| func pix_clk hold WNS, SS / TT / FF | +22.9 / +14.7 / +8.7 ps | +22.9 / +14.7 / +8.7 ps |
| func hclk setup WNS, SS / TT / FF | +681.8 / +856.3 / +953.3 ps | +655.6 / +840.7 / +944.7 ps |
| func hclk hold WNS, SS / TT / FF | +27.0 / +15.3 / +10.7 ps | +26.7 / +15.2 / +10.7 ps |
| func max delays, SS / TT / FF | +181.9 / +290.1 / +352.6 ps | +181.6 / +290.7 / +353.7 ps |
| shift pix_clk setup WNS, SS / TT / FF | +5,577.5 / +5,708.3 / +5,783.8 ps | +5,576.6 / +5,708.4 / +5,784.6 ps |
| shift hclk setup WNS, SS / TT / FF | +5,754.0 / +5,807.6 / +5,838.7 ps | +5,753.7 / +5,807.4 / +5,838.5 ps |
| shift hold | as in func | as in func |
| TNS | 0 everywhere | 0 everywhere |
| pix_clk skew SS / FF; hclk skew SS / FF (own clock report, 30 ps) | 24.7 / 28.0 ps; 1.7 / 1.8 ps | 24.8 / 28.1 ps; 2.9 / 2.5 ps |
| SRAM leads at SS (60 +- 20 ps); SRAM hold at FF | 51.4 to 61.4 ps; 24.1 to 46.4 ps | 51.3 to 61.3 ps; 24.1 to 46.4 ps |
| Power at TT on the workload (SRAMs, clock) | 42.78 mW (24.52, 3.53) | 42.77 mW (24.52, 3.53) |
| Idle power against full load (own check) | 9.91% (1.853 of 18.709 mW) | 9.92% (1.856 of 18.712 mW) |
| Static IR drop, VDD / VSS | 1.55% / 2.24% | 1.55% / 2.24% |
| SLVT share | 12.5% | 12.5% |
| DRC; stock markers in 98 of 486 windows | clean; 44,592 in 16 rules | clean; 44,612 in 16 rules |
| LVS | passes | passes |
| Scan chains | 15 of 1,421 flops, chain 15 201 | 15 of 1,421 flops, chain 15 203 |
| Mutants all / control; coverage lines / branches | 96.7% / 95%; 98.94% / 97.90% | 96.7% / 95%; 98.95% / 97.90% |
| Bench window_cycles, smallest read margin | 128, 221 cycles | 128, 221 cycles |

Hold at FF stays +8.7 ps: the new paths are not the worst (+17.0 ps at FF through the new logic, hwdata[4] to
IRQ_ENABLE bit 4). The worst hclk setup path is now the read path of bit 4 to hrdata[4], whose multiplexer the ECO
rebuilt (+655.6 ps at SS). The two stock DRC classes that release 1.1 showed and 1.0 did not (GATE.ACTIVE.S.4 and
GATE.S.1) come from two kit cells' own layouts in windows that 1.0's sample did not draw (run record DRC classes
1); the ECO added 20 markers in two routing classes and no class.

### Release 1.0 against release 1.1

| Figure | Release 1.0 (signoff-4) | Release 1.1 (signoff-5) |
|---|---|---|
| Synthesized cells (sign-off's count) | 113,693 | 92,907 |
| Placed cells, cell area | 130,075, 20,016 um2 | 112,086, 17,766 um2 |
| Die, utilization at start and at sign-off | 274.32 x 183.60 um (50,365 um2), 53.92%, 60.9% | 261.36 x 174.96 um (45,728 um2), 54.18%, 62.1% |
| Power at TT on the workload | 54.6 mW: SRAMs 35.0, clock 3.6, sequential 8.3, combinational 7.6 | 42.8 mW: SRAMs 24.5, clock 3.5, sequential 7.6, combinational 7.1 |
| Idle power against full load (own check, cells only) | 10.76% (2.148 of 19.972 mW) | 9.91% (1.853 of 18.709 mW) |
| func pix_clk setup WNS, SS / TT / FF | +39.5 / +240.0 / +297.5 ps | +32.4 / +213.3 / +282.3 ps |
| func pix_clk hold WNS, SS / TT / FF | +23.9 / +13.9 / +6.8 ps | +22.9 / +14.7 / +8.7 ps |
| func hclk setup WNS, SS / TT / FF | +660.1 / +851.5 / +952.6 ps | +681.8 / +856.3 / +953.3 ps |
| func hclk hold WNS, SS / TT / FF | +35.0 / +21.1 / +11.7 ps | +27.0 / +15.3 / +10.7 ps |
| func max delays (crossings, pix_rst_n), SS / TT / FF | +204.4 / +308.5 / +368.3 ps | +181.9 / +290.1 / +352.6 ps |
| shift pix_clk setup WNS, SS / TT / FF | +5,579.9 / +5,721.9 / +5,799.5 ps | +5,577.5 / +5,708.3 / +5,783.8 ps |
| shift hclk setup WNS, SS / TT / FF | +5,665.2 / +5,755.2 / +5,806.2 ps | +5,754.0 / +5,807.6 / +5,838.7 ps |
| shift hold | as in func | as in func |
| TNS | 0 everywhere | 0 everywhere |
| pix_clk skew, SS / FF (own clock report, bound 30 ps) | 22.7 / 22.5 ps | 24.7 / 28.0 ps |
| SRAM leads at SS (60 +- 20 ps); SRAM hold at FF | 57.8 to 63.5 ps; 23.0 to 46.1 ps | 51.4 to 61.4 ps; 24.1 to 46.4 ps |
| Static IR drop, VDD / VSS (3% per rail) | 1.71% / 2.62% | 1.55% / 2.24% |
| SLVT share (at most 35%) | 14.7% | 12.5% |
| Mutants, all / control; coverage, lines / branches | 90% / 95%; 99.09% / 98.12% | 96.7% / 95%; 98.94% / 97.90% |
| Bench window_cycles, smallest read margin | 128, 239 cycles | 128, 221 cycles |

What changed, with the report that gave each reason:

- Solver (run record Context 1, which breaks one context down by function: 47% of its cells were its register sets
  and the logic around them, and 5,443 of 25,258 its register writes): each register word has its own clock gate in
  place of the hold multiplexers; the three contexts share one reciprocal unit, granted in the cycle of the request so
  that the scoreboard stays exact; the program orders factors and products so that the operand ports read fewer
  registers; and the line accumulators load on two clock gates. A context fell from 25,258 to 17,975 cells, the block
  from 113,699 to 92,913 (synthesis's count), and the solver's pace from 11.22 to 11.11 cycles a window.
- SRAM clocks behind their bank's gate, and the idle check's gate line counting clock gates (run record Idle power 2).
- Placement: each context and the output in a region for the first global placement (run record Place 5).
- Clock ECO: the scan chains reordered on the balanced leaves, with a buffer on each rewired link longer than 20 um
  (run records Scan hold 1 and Route 6); the tree builder takes the slew bound as a hard sink limit.
- The outline follows the new netlist at 54% and 1.5:1 (Sardana-GLM floorplan, Outline); the pin plan by edge and
  layer is unchanged, and the integration notes give the new pin spans (Sardana-GLM integration notes, Changes since
  release 1.0).

### Targets

| Target (specification) | Measured on release 1.2 | Run |
|---|---|---|
| pix_clk 1.0 GHz, setup uncertainty 30 ps, SS 0.63 V 100 C, 5% OCV | func setup WNS +32.4 ps (SS), +213.9 ps (TT), +283.4 ps (FF), TNS 0; hold WNS +22.9 / +14.7 / +8.7 ps, TNS 0 | signoff-7 |
| hclk 400 MHz, setup uncertainty 75 ps | func setup WNS +655.6 / +840.7 / +944.7 ps, TNS 0; hold WNS +26.7 / +15.2 / +10.7 ps, TNS 0 | signoff-7 |
| Crossings and pix_rst_n, bounded by max delays | +181.6 / +290.7 / +353.7 ps, TNS 0 (no hold check on them) | signoff-7 |
| Modes func and scan shift (shift at 100 MHz) | shift setup WNS pix_clk +5,576.6 / +5,708.4 / +5,784.6 ps, hclk +5,753.7 / +5,807.4 / +5,838.5 ps, TNS 0; shift hold as in func | signoff-7 |
| One window per 128 cycles (bench_window_cycles <= 128) | 128, every window of a 64-line full-rate swath bit-exact, no drop | signoff-7, bench |
| Acceptance: the 64-line full-rate swath bit-exact against the model, RTL and routed netlist | both pass (`make acceptance` on the patched RTL and the ECO's netlist) | signoff-7 |
| Smallest read margin of a burst | 221 cycles | signoff-7, bench |
| About 50,000 placed cells (100,000 in the limits, of which sign-off allows 1.5 times); at most 95,000 synthesized | 92,506 logic cells of 92,748 synthesized (size check and goal pass), 112,115 placed; 2.2 times the plan | signoff-7 |
| Six 64x256 SRAMs | six fakeram7_64x256 in three slice columns | route-6 |
| Outline 1.5:1, long side east-west, 54% starting utilization; die at most 50,400 um2 | core 257.04 x 170.64 um, die 261.36 x 174.96 um (45,728 um2), 54.18% at start, 62.1% at sign-off | route-6, signoff-7 |
| Pins: pixels west, coefficients east, AHB and clocks north | floorplan check and views check pass | signoff-7 |
| Signals on M1 to M7, power on M8 and M9 | signals routed on M2 to M7 with no marker; supply on M1, M2, M8 and M9 | signoff-7 |
| Static IR drop 3% per rail, 3 mW per SRAM | VDD 1.55%, VSS 2.24% (15.7 mV), fed at the block's M9 pins | signoff-7 |
| DRC and LVS | DRC clean in the 98 of 486 windows that the deck checks (44,612 markers in 16 rules that stock blocks break too); LVS passes (120,752 nets, none open; metal traced to every pin, no device extraction in ASAP7) | signoff-7 |
| Equivalence and gate-level runs | ECO's netlist proved equal to the patched RTL's synthesized netlist; RTL check 7 of 7 (1,583 of 21,525 registers' next states by 64 random runs of 20,000 cycles); bench on both netlists from three random starts and all ones | signoff-7 |
| Clock-domain crossings | 219 crossings (203 and the 16 count bits into IRQ_STATUS bit 4), all with a listed scheme | signoff-7 |
| SLVT at most 35% of cells | 12.5% of the routed design (LVT 16.7%, RVT 70.7%) | signoff-7 (own check) |
| Idle standard-cell power at most 15% of full load at TT | 9.92% (1.856 of 18.712 mW), gate-level activity of the patched bench on the routed netlist with its parasitics; 0 of 265 clock gates pass edges while idle | signoff-7 (own check) |
| Clock skew and insertion delay (own report, 30 ps bound); SRAM clocks 60 +- 20 ps ahead of their registers | pix_clk skew 24.8 ps (SS) and 28.1 ps (FF), insertion 354 to 378 ps (SS) and 201 to 230 ps (FF), slew 49.9 ps; SRAM leads 51.3 to 61.3 ps (SS) and 32.4 to 42.1 ps (FF); SRAM hold at FF 24.1 to 46.4 ps; hclk skew 2.9 ps | signoff-7 (own check) |
| Full scan, 16 chains, chains 0 to 14 within 5% | 15 chains of 1,421 flops and one hclk chain of 203; every chain of the routed netlist shifts in simulation (33 items) | signoff-7 (own check) |
| No control output unknown after reset (four-state) | none unknown after any order of the resets, irq included, patched RTL and the ECO's netlist (128 items) | signoff-7 (own check) |
| Mutants: 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30) and 95% (19 of 20) | signoff-7 |
| Coverage: 90% of lines and branches | 98.95% of lines, 97.90% of branches, in CI | signoff-7 |

Timing is given by capture clock, mode and corner (SS / TT / FF) from the sign-off run's endpoint slacks; no
endpoint fails anywhere, so every TNS is 0. The worst paths are release 1.1's except for hclk, whose worst setup path
is now the read of IRQ bit 4 to hrdata[4] (run record ECO flat interrupt 1). The record
[runs/signoff-5.rst](runs/signoff-5.rst) gives the ten worst
setup paths at SS (the combiner's lane magnitude, the fused units' multiplier inputs and normalization, one in the
shared reciprocal) and the ten worst hold paths at FF. Hold at FF rose from +6.8 to +8.7 ps: scan links across
delayed leaves, 1.0's worst hold class, are gone from the ten worst, and the worst is now inside a fused unit.

What sign-off left out or estimated, from its notes: DRC checks a fifth of the die's windows; ASAP7 has no LVS
deck, so no device is extracted; the SRAM has only a typical timing view and an assumed power, so paths through it,
the SRAM share of power and the drop are estimates; the drop is static with ideal supplies at the M9 pins, so the
chip's own grid above them is not counted; power leaves out glitches.

The clock tree is closed by an ECO stage on the routed design (record clock-1): balance set on placement estimates
does not survive routing, so the ECO delays each early leaf and each SRAM clock on the extracted parasitics, then
orders the scan chains again on the balanced leaves, routes the changes and repairs hold.

### Known weaknesses and open points

- The ECO chooses its changed endpoints by random simulation of the two netlists (four rounds of 16,384 values);
  an endpoint that differs only on values never drawn would be missed. Sign-off's equivalence check of the ECO's
  netlist with the patched RTL's netlist and its RTL check passed, so none was missed in release 1.2.
- The mutant draw on the patched RTL put no mutant on the lines of bit 4, so its mutant figures say nothing about the
  new bit; 17 broken copies of the register block, each failing the patched bench, stand for it (run record Bench
  flat-window interrupt 1). The register unit bench misses four of those copies, and the top-level bench catches
  them. ID reads the same in releases 1.1 and 1.2.
- The sign-off command takes at most twelve bench runs, so the FLAT cases run at the end of the regs run after a
  fresh reset rather than as a run of their own.
- `make picture` on the ECO's final DEF gave pictures identical to release 1.1's, byte for byte, since the 36 new
  cells do not show at their resolution; the pictures thus stand for both releases.

- The block is 2.2 times the plan's 50,000 placed cells (112,115). The fused unit, not changed since release 1.0, is now
  half of a context (8,550 of 17,975 cells; run record Context 1).
- Two mutants survive in sign-off's draw. Survivor 27 (an underflow bit of the fused unit's product word, 1.0's
  mutant 25) rests on a written argument: the equivalence proof of the mutated fused unit ended not equivalent at
  unit level, and the proof in the context ended undecided, so the argument stands unproved (run record Bench
  mutants 2). Control survivor 102 (the pix side's link reset taken from hold alone) changes the order in which the
  two sides leave the link reset; the register unit bench now fails on it, but sign-off's check runs the top-level
  bench, which does not reach it.
- The bench's smallest read margin fell from 239 to 221 cycles with the shared reciprocal, since the turn order
  moves some windows' finish by a few cycles.
- The clock ECO's extra hold margin on skewed scan links (a quarter of the skew over 15 ps) and the 20 um reach of a
  link buffer were set from the layouts of route 5 and route 6, not derived.
- Placement order: the contexts stand between the combiner and the output as asked, but the solver's queue and
  result logic, with the shared reciprocal, sits east of the contexts beside the output, not between the combiner
  and the contexts; most of its cells are the result path and the shared unit.
- Sign-off's own skew figure is 34.0 ps (34.2 in 1.1, 24.0 in 1.0) with the nested word gates; the project's clock
  report reads 24.8 ps on the registers, and sign-off's clocks check passes.
- The views' Liberty lacks common-path credit on outputs, and pix_rst_n's model arc is not a requirement (integration
  notes). SRAM figures rest on its typical-only view and assumed power.
- The scan reorder fault of route 1 (95 registers broken without failing the scan shift or four-state runs, found by
  the gate-level workload run and sign-off's equivalence check) is why the gate-level runs stay in sign-off.

## Release 1.2

Release 1.2 is commit 03d0b9d, signed off by run signoff-7. It is release 1.1 with the flat-window interrupt added
as an ECO: eco/flat_irq/ holds the RTL and bench patches, the make include that applies them to a copy under the
build folder and runs the ECO, and its design file; signoff/sardana_glm_flat_irq.toml is its sign-off configuration,
with a frozen table on release 1.1's final layout and the ECO's goals. The ECO (flow/scripts/eco_flat_irq.tcl) reads
the patch that scripts/eco_cones.py writes from the two netlists, brings in the new logic, removes the gates left
without loads, places the new cells on free sites with every other cell locked, stitches the new flops into chain
15, routes the touched nets again, fills and extracts. `make flat-irq-final` builds it after release 1.1's `make
final`, `make flat-irq-signoff` signs it off, and `make flat-irq-paths` reports the worst paths through its cells.

The hand-off views are written from the ECO's final database into `build/flow/flat_irq/views` and checked (views-5
in signoff-7: 20 passed, 0 failed, the models within 3.5 ps of the block's port slacks at every corner):

| View | File | Size |
|---|---|---|
| LEF abstract, CLASS BLOCK 261.36 x 174.96 um, signal pins on M4 and M5, VDD and VSS on M9 | sardana_glm.lef | 0.4 MB |
| Liberty timing models of the functional mode at SS, TT and FF, one session a corner | sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib | 1.0 MB each |
| Netlist for simulation, without taps, decaps and fillers | sardana_glm.v | 16 MB |
| Routed netlist with every physical cell | sardana_glm_routed.v | 21 MB |
| Parasitics (one RC corner) | sardana_glm.spef | 181 MB |
| GDS with the standard cells merged; the six fakeram7_64x256 cells are empty | sardana_glm.gds | 171 MB |
| Standalone mode SDCs | sardana_glm_func.sdc, sardana_glm_shift.sdc | 0.2 MB each |

For the integrator only the register map (bit 4 of IRQ_ENABLE and IRQ_STATUS) and scan chain 15 (203 flops, two
more shifts) change; the outline, pins, clocks, modes and port budgets are release 1.1's (Sardana-GLM integration
notes, Changes since release 1.1).

## Release 1.1

Release 1.1 is commit d08ff1e. Its figures are those of `make signoff SIGNOFF_ARGS=--record` run from a clean
checkout of that commit with an empty build folder (run signoff-5, SIGNOFF PASS); the files that build its
layout (rtl/, constraints/, the stage scripts in flow/ and tools/) are unchanged since. Later commits add release
1.2's ECO beside them, let the own checks and views take another layout, and leave fill out of the floorplan
check's region density; signoff-7 rebuilt release 1.1 from 03d0b9d with every figure of signoff-5. `make views`
writes the hand-off views into `build/flow/views` from the final database, one timing model a session at each
corner, then checks them (`make views-check`, run views-4: 20 passed, 0 failed; the models within 2.9 ps of the
block's own port slacks at every corner):

| View | File | Size |
|---|---|---|
| LEF abstract, CLASS BLOCK 261.36 x 174.96 um, signal pins on M4 and M5, VDD and VSS on M9 | sardana_glm.lef | 0.4 MB |
| Liberty timing models of the functional mode at SS, TT and FF, one session a corner | sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib | 1.0 MB each |
| Netlist for simulation, without taps, decaps and fillers | sardana_glm.v | 16 MB |
| Routed netlist with every physical cell | sardana_glm_routed.v | 21 MB |
| Parasitics (one RC corner, the kit's only extraction rules) | sardana_glm.spef | 181 MB |
| GDS with the standard cells merged; the six fakeram7_64x256 cells are empty and must be replaced by the integrator | sardana_glm.gds | 170 MB |
| Standalone mode SDCs, port budgets written as numbers | sardana_glm_func.sdc, sardana_glm_shift.sdc | 0.2 MB each |

For the integrator the block is smaller (261.36 x 174.96 um against 274.32 x 183.60 um), its pins keep their edges
and layers at new positions, its pix_clk latency is about 30 ps longer, and ports, function, registers, modes and
port budgets are those of release 1.0. The integration notes (Sardana-GLM integration notes) give the pin map,
abutment, clocks and resets, port budgets, scan, power, the SRAM's assumptions and the changes since release 1.0.
The RTL, the reference model (tb/glm_model_pkg.sv), the testbench and the flow scripts are in this repository.

## Release 1.0

Release 1.0 is commit a60fd09 (tag v1.0), signed off by run signoff-4 (`make signoff` from a clean checkout, SIGNOFF
PASS, 29 passed), with its views checked in run views-3. Its figures stand in the table above and in the run records
signoff-4 and views-3.

## RTL freeze

The RTL was frozen at commit 231fdd6 for release 1.0 and changed then only once, for a failing test (two assertions
qualified by a known reset, f3098e2; bench-x-1). For release 1.1 it changed again, for the area recovery, with the
breakdown of run record Context 1 as the report behind every change: rtl/glm_solver_ctx.sv, rtl/glm_solver.sv and
rtl/glm_line_acc.sv (041a919), and rtl/glm_block_bank.sv for the SRAM clock gating (f3f9b1d, run record Idle power 2).
The netlist of release 1.1 has 92,913 cells by the synthesis count (92,907 by sign-off's), 21,516 of them registers.
Its LEF outlines cover 23,764 um2 with the six SRAMs, which at 54% starting utilization and 1.5:1 give a core of
257.04 x 170.64 um on the 2.16 um grid and a die of 261.36 x 174.96 um with one grid step of margin on each side
(Sardana-GLM floorplan, Outline).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench, coverage and mutant checks beside the flow through placement, the floorplan check, the equivalence proof of
the placed netlist against the RTL, the early sign-off of the constraints and taps, the unit benches and every
bench run in the four-state simulator, and beside them `make flat-irq-ci`, which applies release 1.2's patches to
a copy (and fails if one does not apply) and runs the same function checks of signoff/sardana_glm_flat_irq.toml on
it. It took 10.9 minutes on 15 cores for commit 03d0b9d, beside a `make signoff` run (8.7 minutes for 006e77e,
before the ECO's checks, alone).

`make signoff` builds the block from a clean checkout to GDS (about 13 minutes on 8 threads, the clock ECO
included), runs the whole sign-off command (with `SIGNOFF_ARGS=--record` it also writes the run's main figures to
runs/signoff.csv, for a closing run after a change that moves them), and beside it the project's own checks on the final layout: the
floorplan check, the SLVT share, the clock report, scan shift, the four-state reset run, idle power, the views and
their check, the four-state bench and the acceptance run; then the timing tables and worst paths from sign-off's
reports (`make timing-tables`). After that it builds release 1.2's ECO and runs the sign-off command on its
configuration and the same own checks on its layout (`make flat-irq-signoff`); with `FLAT_IRQ_SIGNOFF_ARGS=--record`
the ECO's figures are written to runs/signoff.csv while release 1.1's are compared with theirs. The two sign-off
runs follow one another, since both at once do not fit in 47 GB. The whole target took 70 minutes (signoff-7).
Stage targets restart from the saved database of the previous stage: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, and the checks `check-floorplan`, `equivalence`,
`early`, `unit`, `vt-share`, `clock-report`, `scan-shift`, `reset-x`, `idle-power`, `bench-x`, `acceptance`,
`views`, `views-check`, `timing-tables` and `picture`, and `context-size`, which synthesizes one solver context
alone and breaks its cells down by function. A stage is redone when the contents of its committed inputs
change (content stamps under the build folder), not their dates. The build folder is `build/`, which is best made
a link to a cache folder outside the checkout.

The project needs the installed sign-off command (`signoff`, configured in [signoff/](signoff/)), Verilator,
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform, KLayout's Python module, and the synthesis, layout, simulation
and equivalence tools that [tools/](tools/README.rst) names with their versions.

## Contents

| Folder | What it holds |
|---|---|
| doc/ | specification, interface, floorplan, integration notes and the design review |
| eco/ | release 1.2's ECO: the RTL and bench patches, its make include and its design file |
| rtl/ | the RTL, one module per file |
| tb/ | reference model, top-level testbench, unit benches and the library-cell models |
| tests/ | test inputs written here (tests/cases) and the FP vector generator |
| constraints/ | SDC by mode, the flow's and the views' variants, and the one of a solver context synthesized alone |
| flow/ | layout settings and scripts |
| scripts/ | the floorplan check, clock report, views check, timing tables, chain tracing, cell models, idle power, GDS merge, the layout pictures, the cell table by unit and the context breakdown by function, the ECO's patch from two netlists and its path report |
| signoff/ | the specification's limits and the sign-off configurations of releases 1.1 and 1.2 |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
