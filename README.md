# Sardana-GLM

Sardana-GLM is the gray-level matching block of one imaging column of a darkfield wafer inspector's image
processor. For every 32x32 window of a swath, stepped 16 pixels, it fits the affine map from three reference
detector channels to each of three test channels and sends three gains and an offset per test channel to the
defect comparator. Pixels come two per cycle per channel at 1.0 GHz and are never stalled. The block is written in
SystemVerilog and implemented flat in ASAP7 with six 64x256 SRAMs.

![Routed layout: three SRAM slice columns between the pixel input (west) and the solver (east)](runs/layout.png)

The picture is the routed design of run route-3, with every layer shown.

## Status

The whole sign-off run on the final layout ends **SIGNOFF PASS** (run signoff-2: 28 checks passed, none failed,
five not applicable). One of the project's own checks is still open: the clock report misses its skew and SRAM
lead bounds (below). The RTL is frozen. The layout figures come from commit ac34ebe (route 3 and sign-off run
signoff-2), which ca52c26 rebuilds byte for byte, and the bench, coverage and mutant figures from 8826fd8. Each run
is described under [runs/](runs/runs.rst), and the sign-off figures stand in [runs/signoff.csv](runs/signoff.csv).

| Target (specification) | Measured | Run |
|---|---|---|
| pix_clk 1.0 GHz, setup uncertainty 30 ps, SS 0.63 V 100 C, 5% OCV | setup +39.0 ps (SS), +203.7 ps (TT), +275.9 ps (FF), extracted | signoff-2 |
| hclk 400 MHz, setup uncertainty 75 ps | met in the same run (worst slack above is over both clocks) | signoff-2 |
| Hold, both modes | +21.5 ps (SS), +14.1 ps (TT), +8.5 ps (FF) | signoff-2 |
| Modes func and scan shift (shift at 100 MHz) | both timed at SS, TT and FF; shift setup +5,593 ps | signoff-2 |
| One window per 128 cycles (bench_window_cycles <= 128) | 128, every window of a 64-line full-rate swath bit-exact, no drop | signoff-2, bench |
| Smallest read margin of a burst | 239 cycles | signoff-2, bench |
| About 50,000 placed cells (100,000 in the limits, of which sign-off allows 1.5 times) | 113,341 logic cells of 113,693 synthesized (size check passes), 128,738 placed; more than twice the plan | signoff-2 |
| Six 64x256 SRAMs | six fakeram7_64x256 in three slice columns | route-3 |
| Outline 1.5:1, long side east-west, 54% starting utilization | core 270.00 x 179.28 um, 53.92% at start, 60.5% at sign-off | route-3, signoff-2 |
| Pins: pixels west, coefficients east, AHB and clocks north | floorplan check passes | route-3 |
| Signals on M1 to M7, power on M8 and M9 | signals routed on M2 to M7 with no marker; supply on M1, M2, M8 and M9 | signoff-2 |
| Static IR drop 3% per rail, 3 mW per SRAM | VDD 1.77%, VSS 2.24%, fed at the block's M9 pins | signoff-2 |
| DRC and LVS | DRC clean in the 107 of 532 windows that the deck checks; LVS passes (metal traced to every pin, no device extraction in ASAP7) | signoff-2 |
| Equivalence and gate-level runs | routed netlist proved equal to the synthesized one; RTL check 7 of 7 (1,899 of 68,622 points by 20,000 random cycles); bench on both netlists from three random starts and all ones | signoff-2 |
| Clock-domain crossings | 203 crossings, all with a listed scheme | signoff-2 |
| SLVT at most 35% of cells | 10.1% of the routed design (LVT 15.0%, RVT 74.9%) | signoff-2 (own check) |
| Idle standard-cell power at most 15% of full load at TT | 9.78% (1.858 of 18.996 mW), gate-level activity of the bench on the routed netlist with its parasitics | signoff-2 (own check) |
| Clock skew and insertion delay (own report, 30 ps bound) | pix_clk skew 62.6 ps (SS) and 25.1 ps (FF), insertion 302 to 365 ps (SS) and 184 to 209 ps (FF); five SRAM leads of 28.7 to 39.6 ps against 60 +- 20 at SS; **open** | signoff-2 (own check) |
| Full scan, 16 chains, chains 0 to 14 within 5% | 15 chains of 1,472 or 1,473 flops and one hclk chain of 201; every chain of the routed netlist shifts in simulation (33 items) | route-3, signoff-2 (own check) |
| No control output unknown after reset (four-state) | none unknown after any order of the resets, RTL and routed netlist (128 items) | signoff-2 (own check) |
| Mutants: 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30) and 95% (19 of 20) | signoff-2 |
| Coverage: 90% of lines and branches | 99.09% of lines, 98.12% of branches, in CI | signoff-2 |

Open: the clock report stands in [signoff/pending](signoff/pending). Setup repair moves some registers' clocks,
and the gated branches are balanced coarsely, so the registers' arrivals spread over 62.6 ps at the slow corner.
The SRAM clock leads were set to 60 ps on placement estimates and shrink to about 30 to 40 ps on the routed wires.
Sign-off's own clock and slack checks pass on this tree, and the SRAMs keep their hold at the fast corner.

What sign-off left out or estimated, from its notes: DRC checks a fifth of the die's windows; ASAP7 has no LVS
deck, so no device is extracted; the SRAM has only a typical timing view and an assumed power, so paths through it
and the drop are estimates; the drop is static with ideal supplies at the M9 pins, so the chip's own grid above
them is not counted; power leaves out glitches.

Known weaknesses: the block is more than twice the plan's 50,000 cells, most of it in the solver's three
contexts. The top-level bench passes in Verilator, which sign-off uses, but in the four-state simulator two RTL
assertions fire on unknown state before the first reset, so that simulator runs the bench only at gate level.
Four mutants survive, each named in the sign-off report: a crossing receiver's reset value that only makes the
first counter copy come two cycles sooner, a context's clock-gate enable stuck on (power only), an underflow bit of
the fused unit that no later step reads, and a reciprocal operand path that the solver's schedule never uses. The
bench's floor-boundary check depends on the window that its seed picks. A chain reordering fault in route 1 broke
95 registers without failing the scan shift or four-state runs; the gate-level workload run and sign-off's
equivalence check found it.

## RTL freeze

The RTL is frozen at commit 231fdd6, the last to change rtl/. Later RTL changes need a reason from a report, a
review or a failing test. The frozen netlist (synthesis of route 1) has 113,699 cells by the synthesis count (113,693 by sign-off's), 22,288 of them registers.
Its LEF outlines cover 26,100 um2: 16,763 um2 of standard cells and 9,337 um2 of macros (six SRAMs of 33.25 x 46.8
um). At 54% starting utilization and 1.5:1 that gives a core of 270.00 x 179.28 um (48,406 um2, 53.92%, on the
2.16 um grid) and a die of 274.32 x 183.60 um with one grid step of margin on each side.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench, coverage and mutant checks beside the flow through placement, the floorplan check, the equivalence proof of
the placed netlist against the RTL, the early sign-off of the constraints and taps, and the unit benches. It took 24.5 minutes on 15 cores for commit ac34ebe, beside a sign-off run.

`make signoff` builds the block from a clean checkout to GDS (about 10 minutes on 8 threads), runs the whole
sign-off command (81 minutes, 16 GB), and then the project's own checks: the floorplan check, the SLVT share, the
clock report, scan shift, the four-state reset run and idle power on the final layout. `make views` writes the hand-off views (LEF, Liberty at three corners,
netlist, SPEF, GDS and the mode SDCs). Stage targets restart from the saved database of the previous stage: `make
synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, and the checks `check-floorplan`, `equivalence`,
`early`, `unit`, `vt-share`, `clock-report`, `scan-shift`, `reset-x`, `idle-power` and `picture`. The build folder is `build/`,
which is best made a link to a cache folder outside the checkout.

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
| scripts/ | the floorplan check, clock report, chain tracing, cell models, idle power, GDS merge and layout picture |
| signoff/ | the specification's limits, the sign-off configuration and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
