# Sardana-GLM

Sardana-GLM is the gray-level matching block of one imaging column of a darkfield wafer inspector's image
processor. For every 32x32 window of a swath, stepped 16 pixels, it fits the affine map from three reference
detector channels to each of three test channels and sends three gains and an offset per test channel to the
defect comparator. Pixels come two per cycle per channel at 1.0 GHz and are never stalled. The block is written in
SystemVerilog and implemented flat in ASAP7 with six 64x256 SRAMs.

![Placed layout: three SRAM slice columns between the pixel input (west) and the solver (east)](runs/layout.png)

The picture is the placed design of run place-4 (no clock tree or routing yet).

## Status

The block is **not signed off**. The specification, reference model, testbench and the whole RTL are in place,
and the trial netlist is placed on the designed floorplan at 1.0 GHz with setup met at the slow corner (ideal
clocks). A first clock tree meets setup and hold at both corners on placement wires, but global routing still
overflows, so detailed routing, GDS and the full sign-off run are still to come. The figures below come from
commit 6456b59 (placement, bench, mutants), dc50952 (clock tree, global route, scan and reset runs) and bd06402
(idle power), and from
the runs named in the last column, which are described under [runs/](runs/runs.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| pix_clk 1.0 GHz, setup uncertainty 30 ps, SS 0.63 V 100 C, 5% OCV | WNS +7.6 ps, TNS 0 at placement, ideal clocks | place-4 |
| hclk 400 MHz, setup uncertainty 75 ps | +600.7 ps at placement | place-4 |
| Setup and hold after the clock tree, SS and FF | setup +10.7 ps, hold +18.1 ps (SS) and +9.3 ps (FF) on placement wires; not extracted | cts-4 |
| Clock skew and insertion (own report, 30 ps bound) | pix_clk skew 63.3 ps (SS), insertion 401 to 465 ps; one SRAM clock only 11 ps ahead of its registers; pending | cts-4 |
| Global route on M2 to M7 | overflow of 56 tracks in the solver region; detailed routing not started | grt-3 |
| Modes func and scan shift at 100 MHz | both constrained; early sign-off of constraints and taps in CI | `make early` |
| One window per 128 cycles (bench_window_cycles <= 128) | 128, every window of a 64-line full-rate swath bit-exact, no drop | bench, workload |
| Smallest read margin of a burst | 239 cycles | bench, workload |
| About 50,000 placed cells (limit 100,000) | 113,279 synthesized, 125,371 placed | place-4, solver-size |
| Six 64x256 SRAMs | six fakeram7_64x256 in three slice columns | place-4 |
| Outline 1.5:1, long side east-west, 54% starting utilization | core 267.84 x 179.28 um, 54.1% at start, 59.8% placed | place-4 |
| Pins: pixels west, coefficients east, AHB and clocks north | floorplan check passes | place-4 |
| Signals on M1 to M7, power on M8 and M9 | set in the flow; not routed yet | |
| Static IR drop 3% per rail, 3 mW per SRAM | not run | |
| SLVT at most 35% of cells | 6.7% | place-4 |
| Idle standard-cell power at most 15% of full load at TT | 5.98% (0.975 of 16.315 mW) from gate-level activity on the placed netlist; no clock tree counted, so an estimate | idle-power-1 |
| Full scan, 16 chains, chains 0 to 14 within 5% | 15 chains of 1,472 or 1,473 flops and one hclk chain of 201; every chain shifts in simulation | place-4, scan-shift-1 |
| No control output unknown after reset (four-state) | none unknown after any order of the resets, RTL and placed netlist | reset-x-1 |
| Placed netlist equal to the RTL | equivalent | equivalence-1, run 6 |
| Mutants: 85% of 30, 70% of 20 in control logic | 80% (24 of 30) and 95% (19 of 20); pending | sign-off function run (CI) |
| Coverage: 90% of lines and branches | 98.9% of lines, 97.9% of branches (not yet in CI) | sign-off run on the RTL of 4095fa8 |

Open items stand in [signoff/pending](signoff/pending) with their figures. Not yet done: a global route without
overflow, detailed routing, GDS and LVS, equivalence after the tree, the full sign-off run in both modes, IR drop,
power with the clock tree counted, and RTL freeze. The top-level bench passes in Verilator, which sign-off uses; in
the four-state simulator the RTL's assertions fire on unknown state before the first reset, so that run is not
used.

## Building and testing

The test command is `make ci`, which `.ci/run` calls on a clean clone. It runs the sign-off command's lock, design,
bench and mutant checks beside the flow through placement, the floorplan check, the equivalence proof of the placed
netlist against the RTL, the early sign-off of the constraints and taps, and the unit benches. It took 21 minutes
on 15 cores for commit 6456b59.

Stage targets restart from the saved database of the previous stage: `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make equivalence`, `make early`, `make unit` and `make picture`. The build folder is
`build/`, which is best made a link to a cache folder outside the checkout.

The project needs the installed sign-off command (`signoff`, configured in [signoff/](signoff/)), Verilator,
OpenROAD with OpenROAD-flow-scripts' ASAP7 platform, and the synthesis, layout, simulation and equivalence tools
that [tools/](tools/README.rst) names with their versions.

## Contents

| Folder | What it holds |
|---|---|
| doc/ | specification, interface, floorplan, integration notes and the design review |
| rtl/ | the RTL, one module per file |
| tb/ | reference model, top-level testbench, unit benches and the library-cell models |
| tests/ | test inputs written here (tests/cases) and the FP vector generator |
| constraints/ | SDC by mode |
| flow/ | layout settings and scripts |
| scripts/ | the floorplan check and the layout picture |
| signoff/ | the specification's limits, the sign-off configuration and the pending list |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
