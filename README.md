# Sardana-GLM

Sardana-GLM is the gray-level matching block of one imaging column of a darkfield wafer inspector's image
processor. For every 32x32 window of a swath, stepped 16 pixels, it fits the affine map from three reference
detector channels to each of three test channels and sends three gains and an offset per test channel to the
defect comparator. Pixels come two per cycle per channel at 1.0 GHz and are never stalled. The block is written in
SystemVerilog and implemented flat in ASAP7 with six 64x256 SRAMs.

![Placement of release 1.3: the six SRAMs by bank and slice, the standard cells coloured by unit, the 64 spare groups in magenta and the version pairs in cyan, and the M8 and M9 power straps](runs/placement.png)

The picture is the placement of release 1.3's final layout (run signoff-9, `make picture`), without signal routing.
Release 1.4 keeps every cell of it in place.
The three solver contexts stand in bands from north to south east of slice 2, and the coefficient output in a column
against the east edge. The spare groups stand on a triangular grid over the core with a few more beside dense
registers, and the eight version pairs of ID's version byte stand together in the north strip above slice 0. The
cells per unit are tabled in the specification (Sardana-GLM specification, Size by unit), and the routed layout with
every routing layer is [runs/layout.png](runs/layout.png).

## Status

Release 1.4 is signed off. It adds one interrupt, IRQ_STATUS and IRQ_ENABLE bit 5 CONFIG_DONE, set when
STATUS.CONFIG_PENDING falls, and reads ID 0x474C4D02 (Sardana-GLM interface, Configuration done). It is a change of
metal alone on release 1.3's final layout: release 1.3's RTL, scripts and routed database stay as they are, the RTL
and test changes are patches in eco/config_done/ that the build applies to a copy, and an ECO stage connects 17 of
release 1.3's spare cells into the register block and moves two bits of the version byte, adding, removing,
resizing and moving no cell (Sardana-GLM specification, Changes in release 1.4). `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of commit d7f3235 with an empty build folder (run signoff-10, 2 h 28 min
on 15 cores and 8 threads with other runs beside it for part of the time, exit 0) rebuilt release 1.3, held its final DEF to signoff-9's digest, built the ECO and ran the
sign-off command on both configurations:

- signoff/sardana_glm_config_done.toml (release 1.4): **SIGNOFF PASS**, 29 checks passed (not applicable: antenna,
  rebuilt, levels, faults, and record, since the run wrote its figures into runs/signoff.csv), the frozen check and
  the ECO's goals included.
- signoff/sardana_glm.toml (release 1.3, unchanged): **SIGNOFF PASS**, 28 checks passed, on a final DEF equal byte for
  byte to signoff-9's.

Every one of the project's own checks passed on both final layouts: the floorplan check, the SLVT share, the spare
check, the clock report, scan shift, the four-state reset run, idle power, the views and their check, the
four-state bench and the acceptance run, and on release 1.4 also the match of its netlist against the reference,
the gate-level read of ID (0x474C4D02), the mask comparison and the DRC windows. No item is pending, so signoff/ and
tb/ hold no pending list. The figures below come from signoff-10, and each run is described under
[runs/](runs/runs.rst). Later commits than d7f3235 change only documents, run records and runs/signoff.csv, except
commit 40e1e0c, which adds `make config-done-drc-draws` (more DRC draws of the ECO's layout, run DRC draws 1) and
lets the window script read several draws; on one draw its output is the same as before.

![Release 1.4's ECO in the north strip: the used spares of groups g001, g037 and g038 (magenta), the wires that it added (coloured by layer) and removed (black), over release 1.3's routing (grey)](runs/eco.png)

The ECO against its goals (signoff/sardana_glm_config_done.toml, run record ECO config done 1):

| Figure | Goal | Release 1.4 |
|---|---|---|
| Cells added, removed, resized, moved | 0 each | 0, 0, 0, 0 (frozen check: base layers, ports, pins, pin order, outline, V7 to M9 unchanged, no except entry) |
| Nets rerouted | at most 300 | 45 (the stage touched 47; two are unloaded tie outputs without wire) |
| Spares used | | 17 of 960: 5 INVx2, 5 NOR2x1, 3 OAI22x1, 1 AOI22x1, 3 SDFHx1, in g001 (7), g037 (4) and g038 (6) |
| New registers | | config_pending_last, irq_status[5], irq_enable[5] on spare flops, each on the nearest hclk leaf and in chain 15 |
| Chain 15 | | 206 hclk flops (203) |
| Version byte | 0x02 | bit 0 moved to its tie-low, bit 1 to its tie-high; ID reads 0x474C4D02 at gate level |
| Masks changed | | 12: V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6, M7; M1 differs in the DEF but not in the GDS; no layer changed by a rerouted neighbour |
| DRC windows holding changed shapes | | 12 of 486; sign-off drew 3 of them (83, 86, 87); with eight more draws of the sign-off command's DRC (seeds 2 to 9, run DRC draws 1, all passing) 11 of 12 were drawn, and 14 of 3,540 changed shapes lie in no drawn window |
| Spares left | reach 20 and 30 um | 943; cell reach 18.60 um, register reach 18.24 um; every group keeps unused cells |

The ECO stage takes 16 s. The mapping of the new logic onto the spares is eco/config_done/mapping.tsv, and the
equivalence check proved the ECO's netlist equal to the patched RTL's synthesized netlist.

### Release 1.3 against release 1.4

Both columns come from signoff-10: release 1.3 is its rebuild, whose final DEF equals signoff-9's.

| Figure | Release 1.3 | Release 1.4 |
|---|---|---|
| Synthesized cells (sign-off's count); placed cells | 92,925; 115,629 | 92,970 (the patched RTL's reference netlist); 115,629 |
| Cell area; utilization at sign-off | 18,404 um2; 63.6% | the same |
| func pix_clk setup WNS, SS / TT / FF | +60.0 / +239.2 / +299.0 ps | +60.0 / +239.2 / +297.6 ps |
| func pix_clk hold WNS, SS / TT / FF | +21.4 / +14.2 / +7.9 ps | +21.4 / +14.2 / +6.5 ps |
| func hclk setup WNS, SS / TT / FF | +677.8 / +860.0 / +960.5 ps | +659.3 / +847.9 / +955.0 ps |
| func hclk hold WNS, SS / TT / FF | +40.6 / +21.2 / +13.1 ps | +40.7 / +21.4 / +13.2 ps |
| func max delays, SS / TT / FF | +110.9 / +239.4 / +312.8 ps | +110.9 / +239.3 / +311.4 ps |
| shift pix_clk setup WNS, SS / TT / FF | +5,519.3 / +5,668.1 / +5,751.6 ps | +5,519.3 / +5,668.1 / +5,750.2 ps |
| shift hclk setup WNS, SS / TT / FF | +5,768.5 / +5,821.2 / +5,850.9 ps | +5,768.5 / +5,821.1 / +5,851.0 ps |
| shift hold | as in func | as in func |
| TNS | 0 everywhere | 0 everywhere |
| pix_clk skew SS / FF; hclk skew SS / FF (own clock report, 30 ps) | 27.9 / 23.6 ps; 2.3 / 1.7 ps | the same |
| pix_clk insertion at SS, least / most; hclk | 419.4 / 447.3 ps; 108.2 / 110.6 ps | 419.4 / 447.3 ps; 108.4 / 110.7 ps |
| SRAM leads at SS (60 +- 20 ps) | 52.7 to 63.0 ps | the same |
| Power at TT on the workload (SRAMs, clock) | 43.53 mW (24.52, 3.58) | 43.53 mW (24.52, 3.58) |
| Idle power against full load (own check, 15%) | 10.38% (2.021 of 19.474 mW) | 10.39% (2.023 of 19.476 mW) |
| Static IR drop, VDD / VSS (3%) | 1.46% / 2.32% | the same |
| SLVT share (35%) | 16.7% | 16.7% |
| Wire | 1,139,584 um | 1,139,891 um |
| DRC; stock markers in 98 of 486 windows | clean; 48,081 in 15 rules | clean; 48,087 in 15 rules |
| LVS | passes (123,455 nets) | passes (123,472 nets) |
| Scan chains | 15 of 1,421 flops, chain 15 203 | chain 15 206 |
| Four-state reset; bench-x; acceptance; views check | 128; 12; 2; 20 passed | 128; 12; 2; 20 passed |
| Mutants all / control; coverage lines / branches | 96.7% / 95%; 98.95% / 97.91% | 96.7% / 95%; 98.95% / 97.92% |
| Bench window_cycles, smallest read margin | 128, 221 cycles | 128, 221 cycles |

Two slacks moved by more than 5 ps, both on hclk setup: the worst hclk path is now the read of IRQ_STATUS and
IRQ_ENABLE bit 5 (phase_word[6] to hrdata[5], +659.3 ps at SS), which passes the OAI22 and NOR2 of group g001 and
the wire from the group to the output's gate (run record ECO config done 1). The pix_clk hold at FF lost 1.4 ps on the
pix_data port paths: the paths are the same cells and wires, and sign-off's port budget takes its reference from
the register nearest the clock's mean arrival, which the ECO's extraction moved by less than a femtosecond, so
another register with a 1.4 ps earlier arrival became the reference (run record signoff-10). The six more DRC
stock markers lie in the rules that stock blocks break too. No other figure moved by more than 2%.

### Targets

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

### Known weaknesses and open points

- The tree stage's repair set the SLVT share to 16.7% (12.5% in release 1.2) from a start of -74.4 ps at the
  solver's clock gate enable; the share is inside its 35% bound, but the leakage grew with it. The tree of the new
  placement left the leaves 51 ps apart before the clock ECO, and the insertion grew by 65 ps on the mean, which the
  port-budget paths and the integrator's balance pay (Sardana-GLM integration notes, Changes since release 1.2).
- Legalization can still set a clock ECO delay cell far from its chain; only the leaves that end outside the skew
  bound after routing are corrected (run record Clock ECO 2; none in release 1.3's layout).
- Release 1.4's DRC: sign-off's deck drew 3 of the 12 windows that hold the ECO's changed shapes (run record ECO
  config done 1). Eight more draws of the sign-off command's DRC on the ECO's layout (`make config-done-drc-draws`,
  seeds 2 to 9, run DRC draws 1, at commit 40e1e0c on signoff-10's build, outside `make signoff`) passed and drew 11
  of the 12; window (8, 17) at x 77.44 to 87.12 um, with 14 changed shapes of hwdata[5]'s buffered net, was drawn
  by none.
- Release 1.4's masks: the ECO's wires reach M7, so 12 masks (V1 to M7) are new. Neither the detailed router's top
  layer nor a layer limit on the incremental global route kept them below M6 (run record ECO config done 1).
- The mapping onto the spares was made by hand. The random runs, the equivalence check and the RTL check show it
  right; no tool computed it, and no other mapping was tried for fewer spares or shorter wires. The read of bit 5
  through g001's spares is now hclk's worst setup path (+659.3 ps at SS, 18.5 ps less than release 1.3's worst).
- CONFIG_DONE's tests: the top-level bench sees ports only and cannot aim a pix_clk reset at a copy's acknowledge;
  the register unit bench does, 1 to 4 pix_clk edges after the acknowledge rises, at its functional clock settings
  only, not at its 10 ns setting. The top-level check that the written pair is in force resolves about 1 ns after
  CONFIG_PENDING falls (run record Bench config done 1).
- A second mutant draw (--seed 2, a probe, not sign-off's draw) caught 25 of 30, under the 85% bar, with eight
  survivors outside release 1.4's logic, one of them in the configuration sender (the link reset term of its done
  signal stuck at 1, which the benches do not aim at); no bench was changed for them (run record Bench config done 1).
- Spares: the spare clock gates carry dont_touch in the final database, set by the clock ECO, which the spare check
  reports and does not judge. A used AOI22 or OAI22 with two inputs on a tie net fails the spare check. A chip-level
  timing run lists the 125 unused spare clock pins as unclocked. The spare check does not judge a used spare's
  function, which the equivalence check does.
- The VSS drop's worst point moved to a repair inverter beside slice 1's lower SRAM (2.32% against 2.24%); the
  cause was not traced beyond its location.
- The block is 2.3 times the plan's 50,000 placed cells (115,629). The fused unit, not changed since release 1.0, is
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
- Sign-off's own skew figure is 28.5 ps (34.0 in 1.2) with the nested word gates; the project's clock report reads
  27.9 ps on the registers, and sign-off's clocks check passes.
- The views' Liberty lacks common-path credit on outputs, and pix_rst_n's model arc is not a requirement (integration
  notes). SRAM figures rest on its typical-only view and assumed power.
- The scan reorder fault of route 1 (95 registers broken without failing the scan shift or four-state runs, found by
  the gate-level workload run and sign-off's equivalence check) is why the gate-level runs stay in sign-off.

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
patches into rtl/ and tb/ and took the ECO stage out of the head build, so release 1.2 rebuilds from its own commit.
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
at each corner, then checks them (`make views-check`). Release 1.4's views are written from the ECO's final database
into `build/flow/config_done/views` by `make signoff` (`config-done-signoff`). For release 1.4, signoff-10 wrote and
checked them: 20 passed, the models within 2.8 ps of the block's own port slacks at every corner.

| View | File | Size |
|---|---|---|
| LEF abstract, CLASS BLOCK 261.36 x 174.96 um, signal pins on M4 and M5, VDD and VSS on M9 | sardana_glm.lef | 0.4 MB |
| Liberty timing models of the functional mode at SS, TT and FF, one session a corner | sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib | 1.1 MB each |
| Netlist for simulation, without taps, decaps and fillers, with the spare and version cells | sardana_glm.v | 16 MB |
| Routed netlist with every physical cell | sardana_glm_routed.v | 21 MB |
| Parasitics (one RC corner, the kit's only extraction rules) | sardana_glm.spef | 190 MB |
| GDS with the standard cells merged; the six fakeram7_64x256 cells are empty and must be replaced by the integrator | sardana_glm.gds | 174 MB |
| Standalone mode SDCs, port budgets written as numbers | sardana_glm_func.sdc, sardana_glm_shift.sdc | 0.2 MB each |

For the integrator release 1.4 keeps release 1.3's base layers, outline, pins, modes, port budgets and clock
latencies, and adds bit 5 of IRQ_STATUS and IRQ_ENABLE, ID 0x474C4D02 and three flops on chain 15 (206), which are
used spares named spare_g038_dff0, spare_g037_dff0 and spare_g001_dff0 in the netlists (Sardana-GLM integration
notes, Changes since release 1.3). Release 1.3 kept release 1.1's and 1.2's outline, pins, register map, modes and
port budgets, added the spare groups and the version pairs, and its pix_clk latency is about 65 ps longer than
release 1.2's (Changes since release 1.2). The integration notes give the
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
registers. Release 1.4 leaves rtl/ as it is: its RTL is rtl/ with eco/config_done/rtl.patch applied (glm_ahb_regs.sv
only), and the reference netlist of that copy has 92,976 cells by the synthesis count (92,970 by sign-off's), 21,521
of them registers. The netlist of release 1.1 has 92,913 cells by the synthesis count (92,907 by sign-off's), 21,516 of them registers.
Its LEF outlines cover 23,764 um2 with the six SRAMs, which at 54% starting utilization and 1.5:1 give a core of
257.04 x 170.64 um on the 2.16 um grid and a die of 261.36 x 174.96 um with one grid step of margin on each side
(Sardana-GLM floorplan, Outline).

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench, coverage and mutant checks beside the flow through placement (the spare groups included), the floorplan
check, the equivalence proof of the placed netlist against the RTL, the early sign-off of the constraints and taps,
the unit benches and every bench run in the four-state simulator. Beside those it applies release 1.4's patches to
a copy (it fails if they do not apply) and runs the register unit bench and the same sign-off checks on the patched
RTL and bench with release 1.4's configuration (`make config-done-ci`). It passed for commit 40e1e0c in 39 minutes on 15 cores, beside three DRC runs of four threads each, at
low priority; no run of it alone was timed for release 1.4.

`make signoff` builds the block from a clean checkout to GDS (about 8 minutes on 8 threads, the clock ECO
included), runs the whole sign-off command (with `SIGNOFF_ARGS=--record` it also writes the run's main figures to
runs/signoff.csv, for a closing run after a change that moves them), and beside it the project's own checks on the
final layout: the floorplan check, the SLVT share, the spare check, the clock report, scan shift, the four-state
reset run, idle power, the views and their check, the four-state bench and the acceptance run. Then it writes the
timing tables and worst paths from sign-off's reports (`make timing-tables`). That is release 1.3. Then it builds
release 1.4 (`make config-done-signoff`): it holds release 1.3's final DEF to signoff-9's digest, applies the
patches to a copy, synthesizes the reference netlist, runs the ECO stage on release 1.3's final database, runs the
sign-off command on signoff/sardana_glm_config_done.toml and beside it the same own checks on the ECO's layout with
the patched RTL and bench, the match of the ECO's netlist against the reference (`config-done-match`), the gate-level
read of ID, the mask comparison (`config-done-masks`), and after it the timing tables, the worst paths through the
used spares (`config-done-paths`) and the DRC windows that hold changed shapes (`config-done-windows`). The whole
target took 2 h 28 min in signoff-10, with other runs beside it for part of the time. `make config-done-picture` draws runs/eco.png, and `make config-done-drc-draws` runs more DRC draws of the ECO's
layout (run DRC draws 1). The version byte trial of release
1.3 (`make version-trial`, `version-trial-frozen` and `version-trial-read`) left `make signoff`, since the ECO now
does what it tried; its targets and record stay. Stage targets restart from the saved database of the previous stage: `make synth`,
`floorplan`, `place`, `cts`, `grt`, `route`, `eco`, `final`, and the checks `check-floorplan`, `equivalence`,
`early`, `unit`, `vt-share`, `spare-check`, `clock-report`, `scan-shift`, `reset-x`, `idle-power`, `bench-x`,
`acceptance`, `views`, `views-check`, `timing-tables`, `drc-marker-nets` and `picture`, and `context-size`, which
synthesizes one solver context alone and breaks its cells down by function. A stage is redone when the contents of
its committed inputs change (content stamps under the build folder), not their dates, and a check's target rebuilds
the stages that it reads. The build folder is `build/`, which is best made a link to a cache folder outside the
checkout.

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
| scripts/ | the floorplan check, clock report, views check, timing tables, chain tracing, cell models, idle power, GDS merge, the layout pictures, the cell table by unit and the context breakdown by function, the spare check, the pin table, the nets of DRC markers, the ECO's cones, paths, masks, DRC windows and picture |
| signoff/ | the specification's limits, the sign-off configurations of release 1.3 and of release 1.4's ECO, and the version trial's |
| eco/config_done/ | release 1.4: the RTL and test patches, the mapping onto the spares, the digest of release 1.3's final DEF, the ECO's design file and make include |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
