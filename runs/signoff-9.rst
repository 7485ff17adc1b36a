Sign-off 9: release 1.3 from one clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 9eb895f with an empty build folder and the locked
limits beside the clone, with sign-off command 1.6d on 15 cores and 8 threads. The target built release 1.3 to GDS
(the spare groups with every input tied, their flops' clock pins included, and the version pairs), ran the sign-off
command on signoff/sardana_glm.toml and, beside it, the project's own checks on the final layout, then the timing
tables and the version byte trial. It exited 0 after 40 min 38 s and wrote the run's 19 main figures to
runs/signoff.csv in place of signoff-8's. Its final DEF equals, byte for byte, the one that the working build of the
same commit gave. It follows the candidate signoff-8, whose spare flops stood on the clock trees (see that record
for why, and why that was dropped).

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  slack        36 of 36 items passed, 502 s
   PASS  constrained  19 of 19 items passed, 1226 s
   PASS  clocks       16 of 16 items passed, 1226 s
   PASS  rtl          7 of 7 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 1654 s
           note: 48081 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  power        4 of 4 items passed, 1693 s
   PASS  mutants      2 of 2 items passed, 1815 s
   PASS  ir           2 of 2 items passed, 1835 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

No check named the spare or version cells, and none needed an entry for them. The own checks, in the target's log:

::

   ok   spare_keepouts         0 of 960 spare and 16 version cells within 2.16 x 2.16 um of an SRAM
   ok   scan_flops             21518 scan flops, 0 flops without scan, 128 spare flops apart
   CHECK PASS                                                       (floorplan check)
   ok   vt_share  SLVT 16.7% of 114669 design cells (at most 35%)
   ok   area_share             spares 134.37 um2 of 18404.41 um2 standard cells = 0.730% (at most 2%)
   ok   spare_flops            128 flops with CLK, D, SE and SI on the low net and no load on their outputs
   ok   cell_reach             worst 18.60 um over 114,669 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.24 um over 21,518 registers, 0 beyond 30 um
   ok   version_byte           0x01 from the wiring, 0x01 expected
   CHECK PASS                                                       (spare check, 15 items)
   ok   spare cells apart: 128 flops and 64 clock gates with CLK on a tie net, 0 reached by a clock
   ok   pix_clk  slow   21315 sinks  insertion 419.4 / 431.9 / 447.3 ps (least, mean, most)  skew 27.9 ps (bound 30)
   ok   pix_clk  fast   21315 sinks  insertion 243.4 / 254.9 / 267.0 ps (least, mean, most)  skew 23.6 ps (bound 30)
   33 passed, 0 failed                                              (scan shift)
   128 passed, 0 failed                                             (four-state reset)
   ok   idle_power   idle 2.021 mW against workload 19.474 mW, 10.38% (at most 15%)
   20 passed, 0 failed                                              (views check)
   12 passed, 0 failed                                              (bench-x)
   2 passed, 0 failed                                               (acceptance)
   PASS  frozen       5 of 5 items passed, 159 s                    (version trial)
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
     - 92,925; 115,629 (+3.1%)
     - 960 spare cells, and the tree stage's repair (below)
   * - Cell area; utilization at sign-off
     - 17,770 um2; 62.1%
     - 18,404 um2 (+3.6%); 63.6%
     - the tree stage's repair: 3,392 cells added and 9,049 upsized
   * - func pix_clk setup SS / TT / FF (ps)
     - +32.4 / +213.9 / +283.4
     - +60.0 / +239.2 / +299.0
     - the same repair; the worst path is now a combiner lane's normalization into window_values
   * - func pix_clk hold SS / TT / FF (ps)
     - +22.9 / +14.7 / +8.7
     - +21.4 / +14.2 / +7.9
     - the worst at FF is pix_data[96] into the pixel input, a port path
   * - func hclk setup SS / TT / FF (ps)
     - +655.6 / +840.7 / +944.7
     - +677.8 / +860.0 / +960.5
     - release 1.2's worst was the read of bit 4 that its ECO built; release 1.3 synthesizes the read multiplexer whole
   * - func hclk hold SS / TT / FF (ps)
     - +26.7 / +15.2 / +10.7
     - +40.6 / +21.2 / +13.1
     - a new placement of the register block
   * - func max delays SS / TT / FF (ps)
     - +181.6 / +290.7 / +353.7
     - +110.9 / +239.4 / +312.8
     - the worst is pix_rst_n to the synchronizer, whose budget counts from a context register's clock; the pix_clk
       insertion grew by 65 ps on the mean at SS
   * - shift pix_clk setup SS / TT / FF (ps)
     - +5,576.6 / +5,708.4 / +5,784.6
     - +5,519.3 / +5,668.1 / +5,751.6
     - scan_out paths from the chains' last flops, later by the insertion
   * - shift hclk setup SS / TT / FF (ps)
     - +5,753.7 / +5,807.4 / +5,838.5
     - +5,768.5 / +5,821.2 / +5,850.9
     - a new chain end
   * - pix_clk skew SS / FF, own report (30 ps)
     - 24.8 / 28.1 ps
     - 27.9 / 23.6 ps
     - a new tree
   * - pix_clk insertion SS, least / most
     - 353.5 / 378.3 ps
     - 419.4 / 447.3 ps
     - the tree left its leaves 370 to 421 ps before the clock ECO, which delays each leaf to the latest
   * - hclk insertion SS, least / most
     - 111.1 / 114.0 ps
     - 108.2 / 110.6 ps
     -
   * - SRAM leads SS (60 +- 20 ps); FF (over 0)
     - 51.3 to 61.3 ps; 32.4 to 42.1 ps
     - 52.7 to 63.0 ps; 29.5 to 42.6 ps
     -
   * - Sign-off's skew figure
     - 34.0 ps
     - 28.5 ps
     -
   * - Power at TT on the workload; SRAMs; clock
     - 42.77 mW; 24.52; 3.53
     - 43.53 mW; 24.52; 3.58
     - combinational power 7.64 mW (7.1 in 1.1) and leakage 1.09 mW, with the repaired cells
   * - Idle power (own check)
     - 9.92% (1.856 of 18.712 mW)
     - 10.38% (2.021 of 19.474 mW)
     - see below
   * - Static drop VDD / VSS (3%)
     - 1.55% / 2.24%
     - 1.46% / 2.32%
     - VSS: the worst point is a repair inverter at (95.5, 44.3) um, beside slice 1's lower SRAM; not traced further
   * - SLVT share (35%)
     - 12.5%
     - 16.7%
     - the tree stage's repair started from -74.4 ps (the solver's clock gate enable) against -50.5 ps in signoff-8,
       and set 18,522 cells to another Vt; the SLVT share after that stage was 14.6% against 9.1%
   * - Wire
     - 1,083,866 um
     - 1,139,584 um (+5.1%)
     - the repaired cells, a new placement and the tie nets of 64 groups
   * - DRC; stock markers
     - clean; 44,612 in 16 rules
     - clean; 48,081 in 15 rules
     - run record DRC classes 2
   * - LVS
     - passes, 120,752 nets
     - passes, 123,455 nets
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
     - 20 passed, within 2.8 ps
     -

Idle power. The check on release 1.1's final layout (the layout that release 1.2 changed by 36 cells; its idle
figure differed by 0.003 mW), split by cell names, against release 1.3:

.. list-table::
   :header-rows: 1

   * - Idle power at TT (mW)
     - Release 1.1
     - Release 1.3
   * - Clock tree buffers (clkbuf_*)
     - 0.704
     - 0.742
   * - Clock ECO delay cells (3,447 and 3,506 cells)
     - 0.182
     - 0.167
   * - Spare cells
     - none
     - 0.000
   * - Clock gates
     - 0.025
     - 0.026
   * - Everything else, leakage included
     - 0.942
     - 1.085
   * - Total; workload
     - 1.853; 18.709
     - 2.021; 19.474

The rise is in the cells that do not switch while idle, whose leakage grew with the SLVT share. The spare cells add
no switching power, since none of their inputs moves.

Nothing was skipped. The DRC sample covers 98 of 486 windows, the SRAM paths and power rest on the SRAM's
typical-only view and assumed power, ASAP7 has no LVS deck, and the RTL check rests 1,608 of 66,313 compare points
on random runs, as the sign-off notes say. Release 1.2's figures come from signoff-7's records, not from a
rebuild.
