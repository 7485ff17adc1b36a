# Sardana-GLM

Sardana-GLM is the gray-level matching block of one imaging column of a darkfield wafer inspector's image
processor. For every 32x32 window of a swath, stepped 16 pixels, it fits the affine map from three reference
detector channels to each of three test channels and sends three gains and an offset per test channel to the
defect comparator. Pixels come two per cycle per channel at 1.0 GHz and are never stalled. The block is written in
SystemVerilog and implemented flat in ASAP7 with six 64x256 SRAMs.

![Placement of signoff-13's layout (release 1.5 in progress): the six SRAMs by bank and slice, the standard cells coloured by unit, the 64 spare groups in magenta and the version pairs in cyan, and the M8 and M9 power straps](runs/placement.png)

The picture is the placement of the final layout of run signoff-13 (release 1.5, not signed off; `make picture`),
without signal routing. Release 1.4's layout is release 1.3's, whose placement stands in run record signoff-9.
The three solver contexts stand in bands from north to south east of slice 2, and the coefficient output in a column
against the east edge. The spare groups stand on a triangular grid over the core with a few more beside dense
registers, and the eight version pairs of ID's version byte stand together in the north strip above slice 0. The
cells per unit are tabled in the specification (Sardana-GLM specification, Size by unit), and the routed layout with
every routing layer is [runs/layout.png](runs/layout.png).

## Status

Release 1.4 (commit d7f3235, run signoff-10, SIGNOFF PASS) is the release. Release 1.5, release 1.4's function and
ID (0x474C4D02) on new base layers with the power that release 1.3's placement cost taken back (Sardana-GLM
specification, Changes in release 1.5), is in progress and not signed off.

Its latest release run, `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 5475317 with an empty
build folder (run signoff-13, 7 minutes of flow and 44 of sign-off on 15 cores and 8 threads, with the landing checks
beside it for their first 16 minutes), ended **SIGNOFF OPEN**: 27 checks passed, and electrical is open on its
pending row, with one pin at SS over the 320 ps slew limit (rebuffer2675/A, 323.1 ps, in func and shift). The
power recovery takes back swaps whose nets break a limit in the flow's own extraction, which read that pin under it.
The goals on power and standard-cell leakage passed. Every own check passed, each on what Building and testing
lists for it, the floorplan and scan check on the final database (run record signoff-13 gives its figures on the
placed and the final database). The first release run, signoff-12 of commit 1e2a4a2, had failed with 32 such
pins, before the recovery took such swaps back (d6b49b8). The figures below come from signoff-13 (run records
signoff-13, signoff-12, Repair plan 1 and Clock gates 1). signoff/pending lists the three misses: the slew pin,
the setup floor and the insertion.

What changed against release 1.4 (Sardana-GLM floorplan, Clock tree, Repair plan and Clock ECO after routing):

- The root clock gates' enables carry the synchronous reset, whose tree placement had built for a whole cycle
  while the gates see the edge about 260 ps early. Placement now times those gates' clock pins early, and the
  enables pass the tree stage with +35.3 ps where they failed by 71.2 ps.
- The tree is built of BUFx8 and BUFx12 alone: 8 to 10 levels in place of 10 to 13.
- Every setup repair works on the failing paths alone, to one setup margin of 20 ps.
- After the clock ECO, cells on paths that meet go one Vt slower where their slack stays above the margin.
- The clock ECO brings each early leaf up to the median leaf, or 16 ps before the latest where that is later, in
  place of the latest, and keeps each scan chain's end runs in place.

| Target of release 1.5 | Release 1.4 (signoff-10) | signoff-13 | Met |
|---|---|---|---|
| Power at TT on the workload (goal, at most 42.77 mW) | 43.53 mW | 42.34 mW | yes |
| Standard-cell leakage at TT, sign-off's leakage less the SRAMs' 0.773 mW (goal, at most 0.26 mW) | 0.32 mW | 0.114 mW | yes |
| SLVT share of the design's routed cells (at most 12.5%) | 16.7% | 4.8% (LVT 12.4%, RVT 82.8%) | yes |
| pix_clk insertion at SS, latest register (at most 390 ps) | 447.3 ps | 392.9 ps | no, pending |
| pix_clk skew SS / FF (30 ps); SRAM leads at SS (60 +- 20 ps) | 27.9 / 23.6 ps; 52.7 to 63.0 ps | 27.5 / 21.6 ps; 57.1 to 66.0 ps | yes |
| func setup WNS at SS (at least +25 ps) | +60.0 ps | +23.2 ps | no, pending |
| Cell area (not above 18,404 um2) | 18,404 um2 | 17,916 um2 | yes |

### Release 1.5 against release 1.4

| Figure | Release 1.4 (signoff-10) | signoff-13 |
|---|---|---|
| Power: total; SRAMs; clock; combinational; sequential | 43.53; 24.52; 3.58; 7.64 (signoff-9) mW | 42.34; 24.52; 3.42; 6.94; 7.46 mW |
| Leakage, all; standard cells | 1.09 (signoff-9); 0.32 mW | 0.887; 0.114 mW |
| func setup WNS, SS / TT / FF | +60.0 / +239.2 / +297.6 ps | +23.2 / +201.7 / +276.4 ps |
| func hold WNS, SS / TT / FF | +21.4 / +14.2 / +6.5 ps | +24.0 / +16.0 / +10.1 ps |
| shift setup WNS, SS / TT / FF | +5,519.3 / +5,668.1 / +5,750.2 ps | +5,471.1 / +5,643.4 / +5,732.8 ps |
| pix_clk insertion at SS, least / mean / most; at FF | 419.4 / 431.9 / 447.3; 243.4 / 254.9 / 267.0 ps | 365.4 / 375.7 / 392.9; 212.8 / 223.6 / 234.3 ps |
| hclk insertion at SS, mean; skew SS / FF | 109.8 ps; 2.3 / 1.7 ps | 110.3 ps; 2.0 / 1.8 ps |
| Clock ECO delay cells | about 3,500 | 719 |
| Cells changed at the tree stage: setup repair; hold buffers | 29,389 resized (signoff-9's log); 2,611 | 15 buffers; 2,150 (and 31 resized) |
| Cells changed at global route: setup repair; hold buffers | not recorded | 667 Vt, 141 resized, 33 buffers; 1,900 (and 490 resized) |
| Cells changed after routing: power recovery; hold cells | none | 13,170 Vt swaps; 41 |
| Cell area; placed cells; utilization | 18,404 um2; 115,629; 63.6% | 17,916 um2; 111,860; 62.5% |
| Static IR drop, VDD / VSS (3%) | 1.46% / 2.32% | 1.64% / 2.46% (17.3 mV) |
| Idle power against full load (own check, 15%) | 10.39% | 9.77% (1.785 of 18.269 mW) |
| DRC; stock markers | clean; 48,087 | clean; 49,567 in 15 rules |
| Mutants all / control; coverage lines / branches | 96.7 / 95%; 98.95 / 97.92% | the same |
| Bench window_cycles, smallest read margin | 128, 221 cycles | the same |

Setup at SS lost 36.8 ps on purpose: every repair now stops at the 20 ps margin, and the recovery spends the slack
above it. The flow read +20.1 ps and sign-off +23.2 ps, a gap of 3.1 ps where the margin had assumed at least 6.8,
so a margin of at least 22 ps is needed. Hold at FF gained 3.6 ps with the slower Vt. The drop on VSS rose 0.14
points; its worst point is a gate at the south-west corner of slice 0's lower SRAM (21.8, 41.0 um), and why it is
worst there was not traced.

### Known weaknesses and open points

- The latest pix_clk register at SS arrives at 392.9 ps, 2.9 ps over the target of 390 ps (pending). The latest
  leaves are under the block bank's gate and context 1's word gates, which drive their 32 registers directly; the
  clock ECO can delay a leaf but not advance it, and sizing late leaf buffers up in every pass made the word gates
  later through their common parents (run record Repair plan 1). A tree built with those branches shorter from the
  start was not tried.
- The tree stage's setup repair on placement estimates changed 15 cells and left 278 endpoints failing by up to
  64.2 ps on the fused units' multiplier products; the global route's repair closed them with 841 cells. Sizing the
  whole design at the tree stage instead changed 21,762 cells on the same database (run record Repair plan 1).
- Hold repair added 2,150 buffers at the tree stage and 1,900 at global route, against 2,611 in release 1.3's tree
  stage: the shallower tree is faster at FF and the root gates' branches reach further.
- The power recovery is a script of the flow's own, since the layout tool's recovery changed no cell here. It swaps
  Vt alone and downsizes nothing. It holds the setup margin of 20 ps in the flow's extraction, so many paths end
  near it.
- The placement model of the root gates' early clock (260 ps) was read from one tree; a tree whose gates come much
  earlier or later than that is not modelled.
- Release 1.5 and release 1.4 read the same ID; the views and the integration notes tell them apart.
- A second mutant draw (--seed 2, a probe) still catches 25 of 30 at the top level, since the locked bench is
  unchanged; the unit benches now kill three of its survivors and the record argues three more equivalent or
  unobservable (run record Bench mutants 3).
- A fault that leaves the shared reciprocal's turn with the context just granted is caught by the solver's unit
  bench alone, which checks every grant against its own round-robin turn. At the block's ports it only moves beats,
  by up to 4 cycles in the workload run and 12 in random_ready, and takes the read margin from 221 to 220 cycles,
  all within what the top-level bench judges: values, order, drops, window_cycles and a read margin above 0 (run
  record Bench mutants 4).
- CONFIG_DONE's tests: the top-level bench sees ports only and cannot aim a pix_clk reset at a copy's acknowledge;
  the register unit bench does, at its functional clock settings only (run record Bench config done 1).
- The setup floor of +25 ps at sign-off was missed by 1.8 ps (above).
- One pin at SS is 3.1 ps over the slew limit (pending): the power recovery judges limits on the flow's extraction
  with no margin, and sign-off's extraction reads that net slower.
- signoff-13's figures were not written to runs/signoff.csv, since release 1.5 is not signed off; its rows still
  hold release 1.3's and 1.4's figures.
- Why the static drop on VSS is worst at the south-west corner of slice 0's lower SRAM was not traced.
- The block is 2.2 times the plan's 50,000 placed cells (111,860 in signoff-13). The fused unit, not changed since release 1.0, is
  half of a context (8,550 of 17,975 cells; run record Context 1).
- Two mutants survive in sign-off's draw. Survivor 27 (an underflow bit of the fused unit's product word, 1.0's
  mutant 25) rests on a written argument: the equivalence proof of the mutated fused unit ended not equivalent at
  unit level, and the proof in the context ended undecided, so the argument stands unproved (run record Bench
  mutants 2). Control survivor 102 (the pix side's link reset taken from hold alone) changes the order in which the
  two sides leave the link reset; the register unit bench fails on it, but sign-off's check runs the top-level
  bench, which does not reach it.
- The register unit bench was run in the four-state simulator only, not in Verilator.
- The sign-off command takes at most twelve bench runs, so the FLAT and CONFIG_DONE cases run at the end of the regs
  run after a fresh reset rather than as runs of their own.
- The bench's smallest read margin is 221 cycles (239 in release 1.0), since the shared reciprocal's turn order
  moves some windows' finish by a few cycles.
- The clock ECO's extra hold margin on skewed scan links (a quarter of the skew over 15 ps) and the 20 um reach of a
  link buffer were set from the layouts of route 5 and route 6, not derived.
- Placement order: the contexts stand between the combiner and the output as asked, but the solver's queue and
  result logic, with the shared reciprocal, sits east of the contexts beside the output.
- The views' Liberty lacks common-path credit on outputs, and pix_rst_n's model arc is not a requirement (integration
  notes). SRAM figures rest on its typical-only view and assumed power.
- The scan reorder fault of route 1 (95 registers broken without failing the scan shift or four-state runs, found by
  the gate-level workload run and sign-off's equivalence check) is why the gate-level runs stay in sign-off.

## Release 1.4

Release 1.4 is commit d7f3235, signed off by run signoff-10 (`make signoff SIGNOFF_ARGS=--record` from a clean
checkout, SIGNOFF PASS with 29 checks on the ECO's configuration and 28 on release 1.3's rebuild, every own check
passed). It added IRQ_STATUS and IRQ_ENABLE bit 5 CONFIG_DONE and ID 0x474C4D02 as a change of metal alone on
release 1.3's final layout: 17 spare cells connected, 0 cells added, removed, resized or moved, 45 nets rerouted, 12
masks from V1 to M7 new (run records signoff-10, ECO config done 1 and DRC draws 1). Its patches are part of rtl/
and tb/ from commit 82d0b86 on. Its ECO configuration, patches, mapping and scripts stay in eco/config_done/, as
they stood at commit d7f3235, out of the head build and CI; they run at that commit, where `make signoff` rebuilds
release 1.3 first and then release 1.4 (eco/README.rst).

### Targets of the specification, as release 1.4 met them

| Target (specification) | Measured on release 1.4 | Run |
|---|---|---|
| pix_clk 1.0 GHz, setup uncertainty 30 ps, SS 0.63 V 100 C, 5% OCV | func setup WNS +60.0 ps (SS), +239.2 ps (TT), +297.6 ps (FF), TNS 0; hold WNS +21.4 / +14.2 / +6.5 ps, TNS 0 | signoff-10 |
| hclk 400 MHz, setup uncertainty 75 ps | func setup WNS +659.3 / +847.9 / +955.0 ps, TNS 0; hold WNS +40.7 / +21.4 / +13.2 ps, TNS 0 | signoff-10 |
| Crossings and pix_rst_n, bounded by max delays | +110.9 / +239.3 / +311.4 ps, TNS 0 (no hold check on them) | signoff-10 |
| Modes func and scan shift (shift at 100 MHz) | shift setup WNS pix_clk +5,519.3 / +5,668.1 / +5,750.2 ps, hclk +5,768.5 / +5,821.1 / +5,851.0 ps, TNS 0; shift hold as in func | signoff-10 |
| One window per 128 cycles (bench_window_cycles <= 128) | 128, every window of a 64-line full-rate swath bit-exact, no drop | signoff-10, bench |
| Acceptance: the 64-line full-rate swath bit-exact against the model, RTL and routed netlist | both pass (`make acceptance`) | signoff-10 |
| Smallest read margin of a burst | 221 cycles | signoff-10, bench |
| About 50,000 placed cells (100,000 in the limits, of which sign-off allows 1.5 times); at most 95,000 synthesized | 92,621 logic cells of 92,970 in the reference netlist (size check and goal pass), 115,629 placed; 2.3 times the plan | signoff-10 |
| Six 64x256 SRAMs | six fakeram7_64x256 in three slice columns | signoff-10 |
| Outline 1.5:1, long side east-west, 54% starting utilization; die at most 50,400 um2 | core 257.04 x 170.64 um, die 261.36 x 174.96 um (45,728 um2), 54.18% at start (54.49% with the spares), 63.6% at sign-off | signoff-10 |
| Pins: pixels west, coefficients east, AHB and clocks north | floorplan check and views check pass | signoff-10 |
| Signals on M1 to M7, power on M8 and M9 | signals routed on M2 to M7 with no marker; supply on M1, M2, M8 and M9 | signoff-10 |
| Static IR drop 3% per rail, 3 mW per SRAM | VDD 1.46%, VSS 2.32% (16.3 mV), fed at the block's M9 pins | signoff-10 |
| DRC and LVS | DRC clean in the 98 of 486 windows that the deck checks (48,087 markers in 15 rules that stock blocks break too); LVS passes (123,472 nets, none open; metal traced to every pin, no device extraction in ASAP7) | signoff-10 |
| Equivalence and gate-level runs | final netlist proved equal to the reference netlist; RTL check 7 of 7 (1,602 of 66,322 compare points by 64 random runs of 20,000 cycles); bench on both netlists from three random starts and all ones | signoff-10 |
| Clock-domain crossings | 219 crossings, all with a listed scheme | signoff-10 |
| SLVT at most 35% of cells | 16.7% of the design's routed cells (LVT 14.9%, RVT 68.5%) | signoff-10 (own check) |
| Idle standard-cell power at most 15% of full load at TT | 10.39% (2.023 of 19.476 mW), gate-level activity on the routed netlist with its parasitics, spare cells included; 0 of 265 clock gates pass edges while idle | signoff-10 (own check) |
| Clock skew and insertion delay (own report, 30 ps bound); SRAM clocks 60 +- 20 ps ahead of their registers | pix_clk skew 27.9 ps (SS) and 23.6 ps (FF), insertion 419 to 447 ps (SS) and 243 to 267 ps (FF), slew 53.1 ps; SRAM leads 52.7 to 63.0 ps (SS); hclk skew 2.3 ps (206 registers) | signoff-10 (own check) |
| Full scan, 16 chains, chains 0 to 14 within 5% | 15 chains of 1,421 flops and one hclk chain of 206; every chain of the routed netlist shifts in simulation (33 items) | signoff-10 (own check) |
| No control output unknown after reset (four-state) | none unknown after any order of the resets, irq included, on the RTL and the final netlist (128 items) | signoff-10 (own check) |
| Mutants: 85% of 30, 70% of 20 in control logic | 96.7% (29 of 30) and 95% (19 of 20) | signoff-10 |
| Coverage: 90% of lines and branches | 98.95% of lines, 97.92% of branches, in CI | signoff-10 |
| Spares: at most 2% of standard-cell area, every cell within 20 um of a group and every register within 30 um of a spare flop | 0.730%, 18.60 um, 18.24 um over the 943 spares left | signoff-10 (spare check) |

Timing is given by capture clock, mode and corner (SS / TT / FF) from the sign-off run's endpoint slacks; no
endpoint fails anywhere, so every TNS is 0. `make timing-tables` writes these tables and the ten worst setup paths
at SS (a combiner lane's normalization into window_values first, at +60.0 ps) and the ten worst hold paths at FF
(pix_data[96] into the pixel input first, at +6.5 ps).

What sign-off left out or estimated, from its notes: DRC checks a fifth of the die's windows; ASAP7 has no LVS
deck, so no device is extracted; the SRAM has only a typical timing view and an assumed power, so paths through it,
the SRAM share of power and the drop are estimates; the drop is static with ideal supplies at the M9 pins, so the
chip's own grid above them is not counted; power leaves out glitches.

The clock tree is closed by an ECO stage on the routed design (records clock-1 and clock-2): balance set on
placement estimates does not survive routing, so the ECO delays each early leaf and each SRAM clock on the
extracted parasitics, takes out delay cells that legalization set far from their chains in leaves that routing made
late (none in release 1.3's layout), then orders the scan chains again on the balanced leaves, routes the changes and repairs hold.


## Release 1.3

Release 1.3 is commit 9eb895f, signed off by run signoff-9 (`make signoff SIGNOFF_ARGS=--record` from a clean
checkout, SIGNOFF PASS, 28 passed, every own check passed), and `make signoff` at the head rebuilds it first, to
the same final DEF. It is a base-layer derivative of release 1.2 with the same function, ports and register map, and
with 64 spare cell groups and a version byte that comes from eight tie pairs (Sardana-GLM specification, Changes in
release 1.3). Its figures against release 1.2's, with their causes, stand in run record signoff-9.

The spare groups and the version byte of release 1.3 (spare check and version trial of signoff-9; Sardana-GLM floorplan, Spare
groups, and Sardana-GLM integration notes, Version pairs and Metal-only changes):

| Figure | Bound | Release 1.3 |
|---|---|---|
| Spare groups: on the grid, added where a row was beyond 18 um, beside dense registers, in the register block | | 64: 54 (grid and added), 8, 2 |
| Cells of a group | | two INVx2, two NAND2x1, two NOR2x1, AOI22x1, OAI22x1, XOR2x1, BUFx2, two SDFHx1, ICGx2, TIEHIx1, TIELOx1, all RVT |
| Spare cells by kind | | 960: 128 each of INVx2, NAND2x1, NOR2x1 and SDFHx1, 64 each of the other seven |
| Spare area against the standard cells | at most 2% | 134.37 of 18,404.41 um2, 0.730% |
| Worst distance of a standard cell to a group's centre | 20 um | 18.60 um (a coefficient output gate at the east edge, 259.0, 46.3 um) |
| Worst distance of a register to a spare flop | 30 um | 18.24 um (a coefficient output register, 258.2, 46.3 um) |
| Tied, unloaded, on no chain, in place since their step | | all 960 spares and 16 version cells |
| Starting utilization with the spares counted | rounds to 54% | (23,763.8 + 134.4) / 43,861.3 um2 = 54.49%, so release 1.1's outline and pins stay |
| Version byte from the wiring; ID | 0x01 | 0x01; 0x474C4D01 |
| Trial: byte set to 0x02 by metal on a copy (frozen check keeping base layers, ports, pins, pin order, outline) | pass, no except entry | pass: 0 cells added, removed, resized or moved; 2 nets rerouted; 0 router violations; ID reads 0x474C4D02 |

By unit, every unit's worst cell lies within 18.6 um of a group and every unit's worst register within 18.3 um of a
spare flop. The hclk register block has two groups of its own. Its cells lie up to 78.2 um from those two (a repair
inverter east of slice 1, and the counter clock gate under the clock pins at 73.3 um) and up to 37.2 um otherwise,
and every one is within 18.6 um of some group. Every spare input is tied, the spare flops' clock pins included. The
sign-off command's constraint check passes with them, while the flow's own constraint checks list the 128 tied
clock pins apart, since the timer counts them as unclocked. A release candidate that put the spare flops on the
clock trees instead (run signoff-8) is superseded.


## Release 1.2

Release 1.2 is commit 03d0b9d, signed off by run signoff-7. It is release 1.1 with the flat-window interrupt added
as an ECO on release 1.1's routed design. At that commit eco/flat_irq/ holds the RTL and bench patches, the make
include that applies them to a copy under the build folder and runs the ECO, and its design file, and
signoff/sardana_glm_flat_irq.toml is its sign-off configuration, with a frozen table on release 1.1's final layout
and the ECO's goals; `make signoff` at that commit rebuilds release 1.1 and then the ECO. Release 1.3 folded the two
patches into rtl/ and tb/ (commit cc5af21) and took the ECO stage out of the head build. Those files stay in
eco/flat_irq/, as they stood at commit 03d0b9d, out of the head build and CI; they run at that commit.
Its views were written from the ECO's final database (views-5, 20 passed). For the integrator it changed only the
register map (bit 4 of IRQ_ENABLE and IRQ_STATUS) and scan chain 15 (203 flops), against release 1.1 (Sardana-GLM
integration notes, Changes since release 1.1).

The sign-off of releases 1.0, 1.1 and 1.2 compared the top-level bench of their time with the lock. The lock now
holds release 1.2's bench, so a rebuild of those commits today differs from the lock in the top-level bench alone
(tb/sardana_glm_tb.sv). No rebuild of them was run against the present lock.

## Release 1.1

Release 1.1 is commit d08ff1e. Its figures are those of `make signoff SIGNOFF_ARGS=--record` run from a clean
checkout of that commit with an empty build folder (run signoff-5, SIGNOFF PASS), and commit 03d0b9d rebuilt it with
every figure of signoff-5 (signoff-7). It rebuilds from its own commit. Its hand-off views were checked in run
views-4 (20 passed, the models within 2.9 ps of the block's own port slacks at every corner). For the integrator
release 1.1 was smaller than release 1.0 (261.36 x 174.96 um against 274.32 x 183.60 um), its pins kept their
edges and layers at new positions, its pix_clk latency was about 30 ps longer, and ports, function, registers,
modes and port budgets were those of release 1.0.

## Hand-off views

`make views` writes the hand-off views into `build/flow/views` from the final database, one timing model a session
at each corner, then checks them (`make views-check`). For release 1.5, signoff-13 wrote and checked them from its
final database (not signed off): 20 passed, the models within 2.8 ps of the block's own port slacks at every corner.

| View | File | Size |
|---|---|---|
| LEF abstract, CLASS BLOCK 261.36 x 174.96 um, signal pins on M4 and M5, VDD and VSS on M9 | sardana_glm.lef | 0.4 MB |
| Liberty timing models of the functional mode at SS, TT and FF, one session a corner | sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib | 1.1 MB each |
| Netlist for simulation, without taps, decaps and fillers, with the spare and version cells | sardana_glm.v | 16 MB |
| Routed netlist with every physical cell | sardana_glm_routed.v | 21 MB |
| Parasitics (one RC corner, the kit's only extraction rules) | sardana_glm.spef | 190 MB |
| GDS with the standard cells merged; the six fakeram7_64x256 cells are empty and must be replaced by the integrator | sardana_glm.gds | 174 MB |
| Standalone mode SDCs, port budgets written as numbers | sardana_glm_func.sdc, sardana_glm_shift.sdc | 0.2 MB each |

For the integrator release 1.5 has release 1.4's function, register map, ID, outline, pins, pin order, modes and
port budgets on new masks of every layer, with a pix_clk latency about 55 ps shorter than release 1.4's and new
scan chain orders (Sardana-GLM integration notes, Changes since release 1.4). Release 1.4 kept release 1.3's base
layers and added bit 5 of IRQ_STATUS and IRQ_ENABLE, ID 0x474C4D02 and three flops on chain 15 (Changes since
release 1.3). Release 1.3 kept release 1.1's and 1.2's outline, pins, register map, modes and port budgets, and
added the spare groups and the version pairs (Changes since release 1.2). The integration notes give the
pin map, abutment, clocks and resets, port budgets, scan, power, the SRAM's assumptions, where the version pairs
stand, how a metal-only change uses the spares, and the changes since each release. The RTL, the reference model
(tb/glm_model_pkg.sv), the testbench and the flow scripts are in this repository.

## Release 1.0

Release 1.0 is commit a60fd09, signed off by run signoff-4 (`make signoff` from a clean checkout, SIGNOFF
PASS, 29 passed), with its views checked in run views-3. Its figures stand in the run records signoff-4 and views-3.

## RTL freeze

The RTL was frozen at commit 231fdd6 for release 1.0 and changed then only once, for a failing test (two assertions
qualified by a known reset, f3098e2; bench-x-1). For release 1.1 it changed again, for the area recovery, with the
breakdown of run record Context 1 as the report behind every change: rtl/glm_solver_ctx.sv, rtl/glm_solver.sv and
rtl/glm_line_acc.sv (041a919), and rtl/glm_block_bank.sv for the SRAM clock gating (f3f9b1d, run record Idle power 2).
For release 1.3 release 1.2's interrupt patch was folded into rtl/glm_ahb_regs.sv (cc5af21), and the version byte
became eight instances of rtl/glm_version_pair.sv, which instantiates the library's tie-high and tie-low cells
(ff69fd5). The netlist of release 1.3 has 92,931 cells by the synthesis count (92,925 by sign-off's), 21,518 of them
registers. Release 1.4 left rtl/ as it was and applied its patch to a copy; the patch was folded into rtl/glm_ahb_regs.sv
for release 1.5 (82d0b86), whose netlist has 92,976 cells by the synthesis count (92,970 by sign-off's), 21,521 of
them registers. The netlist of release 1.1 has 92,913 cells by the synthesis count (92,907 by sign-off's), 21,516 of them registers.
Its LEF outlines cover 23,764 um2 with the six SRAMs, which at 54% starting utilization and 1.5:1 give a core of
257.04 x 170.64 um on the 2.16 um grid and a die of 261.36 x 174.96 um with one grid step of margin on each side
(Sardana-GLM floorplan, Outline).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench, coverage and mutant checks beside the flow through placement (the spare groups included), the floorplan
check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the constraints and taps,
the unit benches and every bench run in the four-state simulator. It passed for commit 6ecd981 in 18 min 28 s on 15
cores.

`make signoff` builds the block from a clean checkout to GDS (about 17 minutes on 8 threads, the clock ECO and the
power recovery included), runs the whole sign-off command (with `SIGNOFF_ARGS=--record` it also writes the run's
main figures to runs/signoff.csv, for a closing run after a change that moves them), and beside it the project's own
checks: on the final database the floorplan and scan check, the SLVT share, the spare check, the clock report, idle
power and the views with their check; on the final netlist scan shift, the four-state reset run (on the RTL too),
the acceptance run (on the RTL too) and the gate-level read of ID (0x474C4D02); and on the RTL every bench run in
the four-state simulator. `make check-floorplan` alone, as CI runs it, reads the placed database. Then it writes the timing tables and worst paths from
sign-off's reports (`make timing-tables`). The whole target took 54 min in signoff-13. The version byte trial
(`make version-trial`, `version-trial-frozen` and `version-trial-read`) sets the byte to 0x03 by metal on a copy of
the final database; it is not part of `make signoff`. Stage targets restart from the saved database of the previous
stage: `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, and the checks `check-floorplan`,
`equivalence`, `early`, `unit`, `vt-share`, `spare-check`, `clock-report`, `gate-enables`, `scan-shift`, `reset-x`,
`idle-power`, `bench-x`, `acceptance`, `views`, `views-check`, `timing-tables`, `drc-marker-nets` and `picture`, and
`context-size`, which synthesizes one solver context alone and breaks its cells down by function. A stage is redone
when the contents of its committed inputs change (content stamps under the build folder), not their dates, and a
check's target rebuilds the stages that it reads. The build folder is `build/`, which is best made a link to a
cache folder outside the checkout.

The project needs the installed sign-off command (`signoff`, configured in [signoff/](signoff/)), Verilator,
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform, KLayout's Python module, and the synthesis, layout, simulation
and equivalence tools that [tools/](tools/README.rst) names with their versions.

## Contents

| Folder | What it holds |
|---|---|
| doc/ | specification, interface, floorplan, integration notes and the design review |
| rtl/ | the RTL, one module per file |
| tb/ | reference model, top-level testbench, unit benches, the gate-level ID read and the library-cell models |
| tests/ | test inputs written here (tests/cases) and the FP vector generator |
| constraints/ | SDC by mode, the flow's and the views' variants, and the one of a solver context synthesized alone |
| flow/ | layout settings and scripts, and the table of release 1.1's pins |
| scripts/ | the floorplan check, clock report, clock gate enables, views check, timing tables, chain tracing, cell models, idle power, GDS merge, the layout pictures, the cell table by unit and the context breakdown by function, the spare check, the pin table and the nets of DRC markers |
| signoff/ | the specification's limits, the sign-off configuration with its goals, the version trial's, and the pending list |
| eco/ | the ECOs of releases 1.2 and 1.4 as they stood at the commits where they run, out of the head build |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
