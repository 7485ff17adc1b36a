Sign-off 4: the closing run on route 5, release 1.0
===================================================

``make signoff`` on a clean clone of commit a60fd09, with an empty build folder, built route 5 (synthesis to GDS
with the clock ECO, 9 minutes on 8 threads) and ran the whole sign-off command (80 minutes, 14.0 GB peak for the
whole target) beside the project's own checks, then the timing tables; the target took 1 h 37 min and exited 0.
Route 5's final DEF is byte for byte the one built on the same placement in record clock-1. The sign-off ended:

::

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 3917 s
   PASS  mutants      2 of 2 items passed, 4136 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sardana_glm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the outline (die_area_um2 50,365 against at most 50,400). The lock check compared the limits with
their locked copy and passed. ``record`` found every main figure within 2% of runs/signoff.csv, which still holds
signoff-2's figures, since this run was not made with --record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Signoff-2 (route 3)
     - Signoff-4 (route 5)
   * - Setup slack, func, SS / TT / FF (ps)
     - +39.0 / +203.7 / +275.9
     - +39.5 / +240.0 / +297.5
   * - Hold slack, func and shift, SS / TT / FF (ps)
     - +21.5 / +14.1 / +8.5
     - +23.9 / +13.9 / +6.8
   * - Setup slack, shift, SS (ps)
     - +5,593
     - +5,580
   * - Sign-off's clock skew and port register spread, pix_clk SS (ps)
     - 60.4, 37.1
     - 24.0, 12.3
   * - Static drop, VDD / VSS
     - 1.77% / 2.24%
     - 1.71% / 2.62% (18.3 mV)
   * - Power at TT on the workload
     - 53.6 mW (35.0 SRAM, 3.1 clock)
     - 54.6 mW (35.0 SRAM, 3.6 clock, 1.1 leakage)
   * - DRC
     - 0 markers in 107 of 532 windows
     - 0 markers in 107 of 532 windows (42,481 in 14 rules that stock blocks break too)
   * - LVS
     - passed, metal traced to the pins
     - passed, metal traced to the pins
   * - Cells placed, cell area, utilization
     - 128,738, 19,787 um2, 60.5%
     - 130,075, 20,016 um2, 60.9%
   * - Wire, vias
     - 1,164,913 um, 1,490,739
     - 1,167,919 um, 1,494,812
   * - Mutants, coverage
     - 86.7% and 95%; 99.09% and 98.12%
     - 90% and 95%; 99.09% and 98.12%

Hold at FF is 1.7 ps below signoff-2's. The ECO repairs hold to 10 ps on the flow's extraction, which reads the
worst hold 3.2 ps better than sign-off's does (+10.0 against +6.8 ps); the worst paths are scan links whose capture
leaf the ECO delayed (below). The SRAMs' own hold at FF is 23.0 to 46.1 ps (25.3 to 36.4 in signoff-2).

The project's own checks, run by the same target on route 5:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report on extracted parasitics
     - pass (24 items): pix_clk skew 22.7 ps SS, 22.5 ps FF (bound 30); insertion 324.7 to 347.3 ps SS, 191.2 to
       213.7 ps FF; SRAM leads 57.8 to 63.5 ps SS (60 +- 20) and 40.8 to 43.2 ps FF; hclk skew 1.1 ps
   * - Scan shift, every chain of the routed netlist
     - 33 passed, 0 failed
   * - Four-state reset run, RTL and routed netlist
     - 128 passed, 0 failed
   * - Idle power at TT, gate-level activity, extracted parasitics
     - 2.148 mW idle against 19.972 mW workload, 10.76% (at most 15%); 5 passed
   * - SLVT share
     - 14.7% of 130,075 cells (LVT 13.2%, RVT 72.1%), at most 35%
   * - Floorplan and scan check of the placement
     - CHECK PASS
   * - Views and views check
     - 20 passed, 0 failed (views-3)
   * - Every bench run on the RTL in four states
     - 12 passed, 0 failed
   * - Acceptance run, RTL and routed netlist
     - 2 passed (189 windows each, none dropped, window_cycles 128)

Timing by clock and the worst paths
-----------------------------------

``make timing-tables`` (run by ``make signoff``) wrote the tables below with ``scripts/timing_tables.py`` from
the run's endpoint slacks and a timing session on the final DEF; every path agrees with sign-off's to 0.5 ps. The
classification rule is the script's: SRAM arc if an SRAM pin is on the data path, clock if the skew against the
check is over a third of the slack ideal clocks would give, wire if wire delay is over half of the data path,
logic depth otherwise.

.. list-table:: Worst slack and total negative slack by capture clock (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Paths
     - Setup WNS
     - Setup TNS
     - Setup endpoints
     - Hold WNS
     - Hold TNS
     - Hold endpoints
   * - func
     - SS
     - pix\_clk
     - +39.5
     - 0.0
     - 45,559
     - +23.9
     - 0.0
     - 45,559
   * - func
     - SS
     - hclk
     - +660.1
     - 0.0
     - 438
     - +35.0
     - 0.0
     - 438
   * - func
     - SS
     - max delay
     - +204.4
     - 0.0
     - 143
     - none
     - none
     - 0
   * - func
     - TT
     - pix\_clk
     - +240.0
     - 0.0
     - 45,559
     - +13.9
     - 0.0
     - 45,559
   * - func
     - TT
     - hclk
     - +851.5
     - 0.0
     - 438
     - +21.1
     - 0.0
     - 438
   * - func
     - TT
     - max delay
     - +308.5
     - 0.0
     - 143
     - none
     - none
     - 0
   * - func
     - FF
     - pix\_clk
     - +297.5
     - 0.0
     - 45,559
     - +6.8
     - 0.0
     - 45,559
   * - func
     - FF
     - hclk
     - +952.6
     - 0.0
     - 438
     - +11.7
     - 0.0
     - 438
   * - func
     - FF
     - max delay
     - +368.3
     - 0.0
     - 143
     - none
     - none
     - 0
   * - shift
     - SS
     - pix\_clk
     - +5,579.9
     - 0.0
     - 45,559
     - +23.9
     - 0.0
     - 45,559
   * - shift
     - SS
     - hclk
     - +5,665.2
     - 0.0
     - 438
     - +35.0
     - 0.0
     - 438
   * - shift
     - SS
     - max delay
     - +9,204.4
     - 0.0
     - 143
     - none
     - none
     - 0
   * - shift
     - TT
     - pix\_clk
     - +5,721.9
     - 0.0
     - 45,559
     - +13.9
     - 0.0
     - 45,559
   * - shift
     - TT
     - hclk
     - +5,755.2
     - 0.0
     - 438
     - +21.1
     - 0.0
     - 438
   * - shift
     - TT
     - max delay
     - +9,308.5
     - 0.0
     - 143
     - none
     - none
     - 0
   * - shift
     - FF
     - pix\_clk
     - +5,799.5
     - 0.0
     - 45,559
     - +6.8
     - 0.0
     - 45,559
   * - shift
     - FF
     - hclk
     - +5,806.2
     - 0.0
     - 438
     - +11.7
     - 0.0
     - 438
   * - shift
     - FF
     - max delay
     - +9,368.3
     - 0.0
     - 143
     - none
     - none
     - 0

.. list-table:: Ten worst setup paths, func at SS
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Stages
     - Data path (ps)
     - Wire (ps)
     - Skew against (ps)
     - Limit
   * - 1
     - u\_solver.g\_context[1].u\_context.u\_fused.add\_sum[101]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.norm\_rest\_low$\_DFF\_P\_/D
     - +39.5
     - 32
     - 913.1
     - 5.0 (1%)
     - +0.5
     - logic depth
   * - 2
     - u\_solver.g\_context[2].u\_context.u\_fused.add\_sum[100]$\_DFF\_P\_/QN
     - u\_solver.g\_context[2].u\_context.u\_fused.norm\_rest\_low$\_DFF\_P\_/D
     - +46.6
     - 32
     - 898.5
     - 2.4 (0%)
     - -0.3
     - logic depth
   * - 3
     - u\_solver.g\_context[0].u\_context.u\_fused.add\_sum[94]$\_DFF\_P\_/QN
     - u\_solver.g\_context[0].u\_context.u\_fused.norm\_rest\_low$\_DFF\_P\_/D
     - +48.3
     - 29
     - 885.2
     - 2.6 (0%)
     - +19.9
     - logic depth
   * - 4
     - u\_solver.g\_context[1].u\_context.fused\_b[25]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.mul\_product[0][36]$\_DFF\_P\_/D
     - +60.1
     - 29
     - 862.1
     - 9.5 (1%)
     - +18.6
     - logic depth
   * - 5
     - u\_solver.g\_context[1].u\_context.fused\_e[29]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.mul\_product[1][44]$\_DFF\_P\_/D
     - +61.1
     - 26
     - 878.4
     - 11.8 (1%)
     - +12.6
     - logic depth
   * - 6
     - u\_solver.g\_context[1].u\_context.fused\_e[29]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.mul\_product[1][40]$\_DFF\_P\_/D
     - +63.2
     - 26
     - 881.6
     - 11.7 (1%)
     - +13.3
     - logic depth
   * - 7
     - u\_solver.g\_context[1].u\_context.fused\_e[29]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.mul\_product[1][36]$\_DFF\_P\_/D
     - +63.4
     - 25
     - 875.2
     - 11.7 (1%)
     - +13.4
     - logic depth
   * - 8
     - u\_window\_comb.g\_lane[1].u\_lane.product\_high[2]$\_DFF\_P\_/QN
     - u\_window\_comb.g\_lane[1].u\_lane.magnitude[38]$\_DFF\_P\_/D
     - +64.6
     - 37
     - 859.6
     - 4.6 (1%)
     - +15.8
     - logic depth
   * - 9
     - u\_solver.g\_context[1].u\_context.u\_recip.seed\_significand[14]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_recip.error\_value[29]$\_DFF\_P\_/D
     - +65.8
     - 23
     - 874.3
     - 4.5 (1%)
     - +11.5
     - logic depth
   * - 10
     - u\_window\_comb.g\_lane[0].u\_lane.normal\_guard$\_DFF\_P\_/QN
     - u\_window\_comb.window\_values[696]$\_DFF\_P\_/D
     - +66.7
     - 19
     - 845.6
     - 4.4 (1%)
     - +39.9
     - clock

.. list-table:: Ten worst hold paths, func at FF
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Stages
     - Data path (ps)
     - Wire (ps)
     - Skew against (ps)
     - Limit
   * - 1
     - scan\_in[14]
     - u\_coef\_out.g\_entry[1].stored\_entry[48]$\_DFF\_P\_/SI
     - +6.8
     - 4
     - 59.5
     - 5.4 (9%)
     - +38.2
     - clock
   * - 2
     - u\_window\_comb.pair\_product[4][12]$\_DFF\_P\_/QN
     - u\_block\_bank.rmw\_field[4][6]$\_DFF\_P\_/SI
     - +6.9
     - 1
     - 50.9
     - 1.3 (3%)
     - +37.3
     - clock
   * - 3
     - u\_coef\_out.g\_entry[4].stored\_entry[3]$\_DFF\_P\_/QN
     - u\_coef\_out.g\_entry[14].stored\_entry[3]$\_DFF\_P\_/SI
     - +7.7
     - 2
     - 50.9
     - 0.1 (0%)
     - +27.4
     - clock
   * - 4
     - u\_coef\_out.g\_entry[0].stored\_entry[4]$\_DFF\_P\_/QN
     - u\_coef\_out.g\_entry[1].stored\_entry[36]$\_DFF\_P\_/SI
     - +7.9
     - 2
     - 59.1
     - 0.1 (0%)
     - +35.2
     - clock
   * - 5
     - u\_coef\_out.g\_entry[13].stored\_entry[12]$\_DFF\_P\_/QN
     - u\_coef\_out.g\_entry[14].stored\_entry[76]$\_DFF\_P\_/SI
     - +8.0
     - 2
     - 53.6
     - 0.1 (0%)
     - +29.5
     - clock
   * - 6
     - u\_coef\_out.g\_entry[0].stored\_entry[3]$\_DFF\_P\_/QN
     - u\_coef\_out.g\_entry[1].stored\_entry[3]$\_DFF\_P\_/SI
     - +8.8
     - 3
     - 62.5
     - 0.2 (0%)
     - +36.5
     - clock
   * - 7
     - u\_solver.g\_context[1].u\_context.fused\_d[12]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.tag\_pipe[3][1]$\_DFF\_P\_/SI
     - +8.9
     - 1
     - 40.9
     - 0.1 (0%)
     - +18.1
     - clock
   * - 8
     - u\_window\_comb.g\_lane[0].u\_lane.product\_sum[0]$\_DFF\_P\_/QN
     - u\_window\_comb.g\_lane[0].u\_lane.product\_sum[2]$\_DFF\_P\_/SI
     - +9.8
     - 1
     - 25.7
     - 0.1 (0%)
     - +0.3
     - logic depth
   * - 9
     - u\_solver.g\_context[0].u\_context.fused\_b[19]$\_DFF\_P\_/QN
     - u\_solver.g\_context[0].u\_context.fused\_d[13]$\_DFF\_P\_/SI
     - +9.8
     - 1
     - 28.0
     - 0.1 (0%)
     - +1.0
     - logic depth
   * - 10
     - u\_pixel\_in.in\_data[102]$\_DFF\_P\_/QN
     - u\_pixel\_in.in\_data[88]$\_DFF\_P\_/SI
     - +10.0
     - 1
     - 32.2
     - 0.3 (1%)
     - +9.3
     - clock

Sources: slacks and endpoints from timing/<mode>/<corner>/sta.tsv of build/flow/signoff, checked against report.json; clocks of register pins from the same sta.tsv, of ports from effective.sdc, of SRAM and clock-gate pins from build/flow/timing_tables/clocks_SS.tsv; stages, data path, wire and skew from build/flow/timing_tables/max_SS.rpt and min_FF.rpt.

What the next change would be, by class:

- Setup, logic depth (nine of ten): the fused units' adder and normalizer chains and a combiner lane, 19 to 37
  stages and 846 to 913 ps of data path. The RTL is frozen, so the next step is setup repair with a larger share of
  SLVT on these cones (14.7% used of 35%).
- Setup, clock (one): a combiner lane register captured 39.9 ps early against its launch. The ECO balances the
  leaves' means; balancing at the register pins of such paths would be the next step.
- Hold, clock (eight of ten): scan links and one scan input whose capture leaf the ECO made later than the launch
  (skew against 9 to 38 ps), at +6.8 to +10.0 ps. The next change is to repeat the scan reordering on the balanced
  tree, or to raise the ECO's hold margin by the 3.2 ps that the flow's extraction reads better than sign-off's.
- Hold, logic depth (two): direct links on one leaf, +9.8 ps; nothing is needed.

Not checked or estimated, from the notes: DRC on a fifth of the die's windows; no device extraction in LVS;
paths and drop through the SRAM's typical-only view and assumed power are estimates; the drop is static with ideal
supplies at the M9 pins; the RTL check took 1,884 of 68,622 points over 20,000 random cycles; power leaves out
glitches. Worst paths are listed for func only (setup at SS, hold at FF).
