Sign-off 8: the first release 1.3 candidate, spare flops on the clock trees
============================================================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit c55e790 with an empty build folder and the locked
limits beside the clone, with sign-off command 1.6d on 15 cores and 8 threads. The target built release 1.3 to GDS
(the spare groups and the version pairs in place), ran the sign-off command on signoff/sardana_glm.toml and, beside
it, the project's own checks on the final layout, then the timing tables and the version byte trial. It exited 0
after 40 min 37 s, and wrote the run's 19 main figures to runs/signoff.csv in place of signoff-5's. The final DEF
equals, byte for byte, the one that the working build of the same commit gave.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 60 s
   PASS  equiv        6 of 6 items passed, 300 s
   PASS  lvs          7 of 7 items passed, 435 s
   PASS  slack        36 of 36 items passed, 436 s
   PASS  constrained  19 of 19 items passed, 1138 s
   PASS  clocks       16 of 16 items passed, 1138 s
   PASS  gatesim      24 of 24 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1622 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 47636 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1654 s
   PASS  power        4 of 4 items passed, 1722 s
   PASS  mutants      2 of 2 items passed, 1754 s
   PASS  ir           2 of 2 items passed, 1848 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In this candidate the spare flops stood on the clock trees with D, SI and SE tied low. An early sign-off run on the
first placed layout had failed constrained with "128 register clock pins have no clock", and that was read as the
sign-off command refusing tied clocks. In fact the placement step of that layout had left the spare flops' clock
pins unconnected (it skipped pins of type CLOCK), and the flow's own check_setup also counted tied clocks as
unclocked. A later early run on a copy of this run's placed layout with the 128 spare clock pins tied low passed
constrained (19 of 19). So release 1.3 ties them low, as every other spare input (commit 9eb895f), and its release
run is signoff-9; this run stays as the record of the candidate. The own checks, each in the target's log:

::

   ok   spare_keepouts         0 of 960 spare and 16 version cells within 2.16 x 2.16 um of an SRAM
   ok   scan_flops             21518 scan flops, 0 flops without scan, 128 spare flops apart
   CHECK PASS                                                       (floorplan check)
   ok   vt_share  SLVT 13.4% of 113635 design cells (at most 35%)
   ok   area_share             spares 134.37 um2 of 18061.81 um2 standard cells = 0.744% (at most 2%)
   ok   cell_reach             worst 18.63 um over 113,635 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.36 um over 21,518 registers, 0 beyond 30 um
   ok   version_byte           0x01 from the wiring, 0x01 expected
   CHECK PASS                                                       (spare check, 17 items)
   ok   pix_clk  slow   21315 sinks  insertion 381.6 / 393.4 / 407.8 ps (least, mean, most)  skew 26.2 ps (bound 30)
   ok   pix_clk  fast   21315 sinks  insertion 220.9 / 233.2 / 243.1 ps (least, mean, most)  skew 22.2 ps (bound 30)
   33 passed, 0 failed                                              (scan shift)
   128 passed, 0 failed                                             (four-state reset)
   ok   idle_power   idle 2.346 mW against workload 19.450 mW, 12.06% (at most 15%)
   20 passed, 0 failed                                              (views check)
   12 passed, 0 failed                                              (bench-x)
   2 passed, 0 failed                                               (acceptance)
   PASS  frozen       5 of 5 items passed, 160 s                    (version trial)
   VERSION READ PASS: ID reads 474c4d02

Release 1.2 against release 1.3
-------------------------------

Release 1.2's figures are signoff-7's. A figure that moved by more than 2%, or a slack by more than 5 ps, has its
cause beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
     - Cause
   * - Synthesized cells (sign-off's count); placed cells
     - 92,748; 112,115
     - 92,925; 114,595 (+2.2%)
     - 960 spare cells, and 1,056 more clock ECO delay cells
   * - Cell area; utilization at sign-off
     - 17,770 um2; 62.1%
     - 18,062 um2; 62.8%
     -
   * - func pix_clk setup SS / TT / FF (ps)
     - +32.4 / +213.9 / +283.4
     - +32.1 / +221.0 / +287.8
     - TT +7.1 ps: a new placement; at SS the worst path is a combiner lane's multiplier, as in 1.2
   * - func pix_clk hold SS / TT / FF (ps)
     - +22.9 / +14.7 / +8.7
     - +25.1 / +15.4 / +8.3
     -
   * - func hclk setup SS / TT / FF (ps)
     - +655.6 / +840.7 / +944.7
     - +708.1 / +874.5 / +965.2
     - release 1.2's worst was the read of bit 4 that its ECO built; release 1.3 synthesizes the read multiplexer whole
   * - func hclk hold SS / TT / FF (ps)
     - +26.7 / +15.2 / +10.7
     - +35.5 / +17.8 / +10.9
     - SS +8.8 ps: a new placement of the register block
   * - func max delays SS / TT / FF (ps)
     - +181.6 / +290.7 / +353.7
     - +134.9 / +259.5 / +329.1
     - the worst is pix_rst_n to the synchronizer, whose budget counts from a context register's clock at 396 ps
       (SS); the pix_clk insertion grew by 27 ps on the mean, and that register's leaf is a late one
   * - shift pix_clk setup SS / TT / FF (ps)
     - +5,576.6 / +5,708.4 / +5,784.6
     - +5,517.8 / +5,675.9 / +5,763.8
     - the worst is scan_out[6], launched from its chain's last flop: later insertion and a new chain end
   * - shift hclk setup SS / TT / FF (ps)
     - +5,753.7 / +5,807.4 / +5,838.5
     - +5,695.6 / +5,773.4 / +5,817.7
     - the worst is scan_out[15] from first_copy, a new chain end
   * - pix_clk skew SS / FF, own report (30 ps)
     - 24.8 / 28.1 ps
     - 26.2 / 22.2 ps
     - FF -5.9 ps: the new tree and its post-route correction (run record Clock ECO 2)
   * - pix_clk insertion SS, least / most
     - 353.5 / 378.3 ps
     - 381.6 / 407.8 ps
     - the tree left its leaves 321 to 376 ps before the ECO, which delays each leaf to the latest
   * - SRAM leads SS (60 +- 20 ps)
     - 51.3 to 61.3 ps
     - 59.1 to 60.9 ps
     -
   * - Sign-off's skew figure
     - 34.0 ps
     - 35.7 ps
     -
   * - Power at TT on the workload; SRAMs; clock
     - 42.77 mW; 24.52; 3.53
     - 43.51 mW; 24.52; 4.02
     - clock +0.49 mW: the spare flops on ungated leaves (0.15 mW) and the ungated tree that reaches them
   * - Idle power (own check)
     - 9.92% (1.856 of 18.712 mW)
     - 12.06% (2.346 of 19.450 mW)
     - see below
   * - Static drop VDD / VSS (3%)
     - 1.55% / 2.24%
     - 1.51% / 2.48%
     - VSS: the worst point is a line accumulator flop at (22.9, 54.0) um, west of slice 0; not traced further
   * - SLVT share (35%)
     - 12.5%
     - 13.4% (13.3% with the spares)
     - 924 more SLVT delay cells in the clock ECO (3,069 against 2,145)
   * - Wire
     - 1,083,866 um
     - 1,112,722 um (+2.7%)
     - a new placement, the tie nets of 64 groups and the ungated clock wire to the spare flops
   * - DRC; stock markers
     - clean; 44,612 in 16 rules
     - clean; 47,636 in 14 rules
     - run record DRC classes 2
   * - LVS
     - passes, 120,752 nets
     - passes, 122,441 nets
     -
   * - Scan
     - 15 chains of 1,421 and chain 15 of 203
     - the same; 128 spare flops on no chain
     -
   * - Mutants all / control; coverage lines / branches
     - 96.7% / 95%; 98.95% / 97.90%
     - 96.7% / 95%; 98.95% / 97.91%
     -
   * - Views check (models against the block)
     - 20 passed, within 3.5 ps
     - 20 passed, within 2.7 ps
     -
   * - Excepted endpoints
     - 576
     - 576
     -

Idle power. The same check on release 1.1's final layout (the layout that release 1.2 changed by 36 cells, whose
idle figure differed by 0.003 mW) split by cell names gives the cause:

.. list-table::
   :header-rows: 1

   * - Idle power at TT (mW)
     - Release 1.1
     - Release 1.3
   * - Clock tree buffers (clkbuf_*)
     - 0.704
     - 0.930
   * - Clock ECO delay cells (3,447 and 4,503 cells)
     - 0.182
     - 0.277
   * - Spare cells (the spare flops' clock pins)
     - none
     - 0.152
   * - Clock gates
     - 0.025
     - 0.027
   * - Everything else
     - 0.942
     - 0.960
   * - Total; workload
     - 1.853; 18.709
     - 2.346; 19.450

The spare flops are on ungated leaves of pix_clk, so they and the part of the ungated tree that reaches them toggle
in idle as in the workload. Hanging them on gated leaves would save most of the 0.38 mW, but the one attempt to
move them after the tree failed (run record Clock ECO 2). The idle ratio is inside its 15% bound.

Nothing was skipped. The DRC sample covers 98 of 486 windows, the SRAM paths and power rest on the SRAM's
typical-only view and assumed power, ASAP7 has no LVS deck, and the RTL check rests 1,576 of 66,313 compare points
on random runs, as the sign-off notes say. Release 1.2's figures come from signoff-7's records, not from a
rebuild.
