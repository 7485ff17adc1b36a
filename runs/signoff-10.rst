Sign-off 10: release 1.4 from one clean checkout
===============================================

``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit d7f3235 with an empty build folder and the locked
limits beside the clone, with sign-off command 1.6d on 15 cores and 8 threads. The target built release 1.3 to GDS
from the unchanged scripts, ran the sign-off command on signoff/sardana_glm.toml and the project's own checks on
release 1.3's final layout, held that layout's final DEF to signoff-9's digest (eco/config_done/start.sha256), then
applied release 1.4's patches to a copy, synthesized the reference netlist, ran the ECO stage on release 1.3's final
database, and ran the sign-off command on signoff/sardana_glm_config_done.toml and every own check on the ECO's
layout. It exited 0 after 2 h 27 min 37 s and wrote both configurations' main figures to runs/signoff.csv (19 each).

The run shared the machine for part of its time: the landing checks (.ci/run) of the same commit ran beside it for
their 26 minutes at low priority, and a DRC draw of another seed on the ECO's layout ran beside the ECO's sign-off
for 19 minutes and was stopped (its windows were drawn again in run DRC draws 1). The times below are therefore
longer than the target takes alone.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended at
     - Took
   * - Release 1.3 to GDS (synthesis to the GDS merge, the clock ECO included)
     - 06:12:37
     - 7 min 55 s
   * - Sign-off of release 1.3 and, beside it, the own checks on its layout
     - 07:09:25
     - 56 min 48 s
   * - Timing tables of release 1.3; DEF held to signoff-9's digest
     - 07:14:50
     - 5 min 25 s
   * - Patches, reference synthesis, ECO stage, extraction and GDS of release 1.4
     - 07:15:30
     - 40 s (the stage itself 16 s)
   * - Sign-off of release 1.4 and, beside it, the own checks on the ECO's layout
     - 08:21:50
     - 66 min 20 s
   * - Timing tables, worst paths through the used spares, DRC windows of the changed shapes
     - 08:32:19
     - 10 min 29 s

Release 1.3's final DEF passed the digest check, so it equals signoff-9's byte for byte, and every figure of
release 1.3 below equals signoff-9's. The ECO's figures equal, figure for figure, those that the working build of
the same ECO gave before this run (runs/signoff.csv's rows did not change).

Sign-off of release 1.3 (signoff/sardana_glm.toml, unchanged)
-------------------------------------------------------------

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 636 s
   PASS  slack        36 of 36 items passed, 797 s
   PASS  constrained  19 of 19 items passed, 2164 s
   PASS  clocks       16 of 16 items passed, 2165 s
   PASS  routing      6 of 6 items passed, 2456 s
   PASS  drc          3 of 3 items passed, 3015 s
           note: 48081 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3216 s
   PASS  rtl          7 of 7 items passed, 3389 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks on release 1.3's layout, from the target's log:

::

   CHECK PASS                                                       (floorplan check; chain 15 203 flops)
   ok   vt_share  SLVT 16.7% of 114669 design cells (at most 35%)
   ok   cell_reach             worst 18.60 um over 114,669 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.24 um over 21,518 registers, 0 beyond 30 um
   ok   version_byte           0x01 from the wiring, 0x01 expected
   CHECK PASS                                                       (spare check)
   ok   hclk     slow     203 sinks  insertion 108.2 / 109.4 / 110.6 ps (least, mean, most)  skew 2.3 ps (bound 30)
   ok   hclk     fast     203 sinks  insertion 65.0 / 65.9 / 66.7 ps (least, mean, most)  skew 1.7 ps (bound 30)
   33 passed, 0 failed                                              (scan shift)
   128 passed, 0 failed                                             (four-state reset)
   ok   idle_power   idle 2.021 mW against workload 19.474 mW, 10.38% (at most 15%)
   20 passed, 0 failed                                              (views check)
   12 passed, 0 failed                                              (bench-x)
   2 passed, 0 failed                                               (acceptance)

Sign-off of release 1.4 (signoff/sardana_glm_config_done.toml)
--------------------------------------------------------------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 141 s
   PASS  frozen       9 of 9 items passed, 703 s
   PASS  lvs          7 of 7 items passed, 999 s
   PASS  equiv        6 of 6 items passed, 1085 s
   PASS  coverage     3 of 3 items passed, 1570 s
   PASS  slack        36 of 36 items passed, 1707 s
   PASS  bench        16 of 16 items passed, 2295 s
   PASS  power        4 of 4 items passed, 3003 s
   PASS  gatesim      24 of 24 items passed, 3161 s
   PASS  rtl          7 of 7 items passed, 3284 s
           note: not a full proof: 1602 of 66322 compare points rest on 20000 random cycles
   PASS  clocks       16 of 16 items passed, 3444 s
   PASS  drc          3 of 3 items passed, 3697 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 48087 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 3899 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm_config_done: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check held base layers, ports, pins, pin order, outline and the layers V7, M8, V8 and M9 to release 1.3's
final DEF with no change and no except entry. The goals: cells added, removed, resized and moved 0 each (at most 0),
nets rerouted 45 (at most 300), synthesized cells 92,970 (at most 95,000). The own checks on the ECO's layout:

::

   eco_cones: 0 changed and 0 new endpoints, 0 cells, 0 nets shared  (netlist against the reference)
   ok   scan_chains            chain 15 (hclk): 206 flops, closed at scan_out, 0 of another clock
   CHECK PASS                                                       (floorplan check; 943 spares apart)
   ok   vt_share  SLVT 16.7% of 114686 design cells (at most 35%)
   ok   used_record            17 used spares named, 17 of them spare gates, flops or clock gates
   ok   used_gates             14 used gates and clock gates with every input on a net (one may stay on its tie net) and a load in the design
   ok   used_flops             3 used flops clocked from hclk, on a scan path and with a load in the design
   ok   cell_reach             worst 18.60 um over 114,686 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.24 um over 21,521 registers, 0 beyond 30 um
   ok   version_byte           0x02 from the wiring, 0x02 expected
   CHECK PASS                                                       (spare check)
   ok   spare cells apart: 125 flops and 64 clock gates with CLK on a tie net, 0 reached by a clock
   ok   hclk     slow     206 sinks  insertion 108.4 / 109.8 / 110.7 ps (least, mean, most)  skew 2.3 ps (bound 30)
   ok   hclk     fast     206 sinks  insertion 65.1 / 66.0 / 66.8 ps (least, mean, most)  skew 1.7 ps (bound 30)
   chain 15, resets inactive: 1471 bits out after 206 shifts, true
   33 passed, 0 failed                                              (scan shift)
   128 passed, 0 failed                                             (four-state reset, irq included)
   ok   idle_power   idle 2.023 mW against workload 19.476 mW, 10.39% (at most 15%)
   20 passed, 0 failed                                              (views check, views from the ECO's database)
   12 passed, 0 failed                                              (bench-x, patched bench)
   2 passed, 0 failed                                               (acceptance, patched bench, RTL and routed netlist)
   VERSION READ PASS: ID reads 474c4d02
   MASK DIFF PASS                                                   (12 masks: V1 to M7)
   DRC WINDOWS PASS                                                 (3 of 12 windows with changed shapes drawn)

Chain 15's output is no longer inverted against its input. Every flop of the chains is an SDFHx1, whose only output
is QN, and the chain tracer (scripts/scan_chains.py) counts the flops and the inverters between them: 203 gave an
odd count and 206 an even one, and the scan shift run expects the polarity that the tracer gives.

Release 1.3 against release 1.4
-------------------------------

Both columns come from this run. A figure that moved by more than 2%, or a slack by more than 5 ps, has its cause
beside it; the timing is by capture clock, mode and corner from the sign-off runs' endpoint slacks (``make
timing-tables`` of each configuration).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
     - Cause
   * - Synthesized cells (sign-off's count); logic cells; registers
     - 92,925; 92,586; 21,518
     - 92,970; 92,621; 21,521
     - release 1.4's count is the reference netlist of the patched RTL; the layout has the same 115,629 cells
   * - Cell area; utilization
     - 18,404 um2; 63.6%
     - the same
     -
   * - func pix_clk setup SS / TT / FF (ps)
     - +60.0 / +239.2 / +299.0
     - +60.0 / +239.2 / +297.6
     -
   * - func pix_clk hold SS / TT / FF (ps)
     - +21.4 / +14.2 / +7.9
     - +21.4 / +14.2 / +6.5
     - FF: the same pix_data port paths; sign-off's port budget counts from the register nearest the clock's mean
       arrival, which the ECO's extraction moved by less than a femtosecond, and another register 1.4 ps earlier
       became the reference
   * - func hclk setup SS / TT / FF (ps)
     - +677.8 / +860.0 / +960.5
     - +659.3 / +847.9 / +955.0
     - the read of bit 5 (phase_word[6] to hrdata[5]) through g001's OAI22 and NOR2 and the wire from the group to
       the output's gate is now the worst; 18.5 ps less at SS, 12.1 at TT, 5.5 at FF
   * - func hclk hold SS / TT / FF (ps)
     - +40.6 / +21.2 / +13.1
     - +40.7 / +21.4 / +13.2
     -
   * - func max delays SS / TT / FF (ps)
     - +110.9 / +239.4 / +312.8
     - +110.9 / +239.3 / +311.4
     -
   * - shift pix_clk setup SS / TT / FF (ps)
     - +5,519.3 / +5,668.1 / +5,751.6
     - +5,519.3 / +5,668.1 / +5,750.2
     -
   * - shift hclk setup SS / TT / FF (ps)
     - +5,768.5 / +5,821.2 / +5,850.9
     - +5,768.5 / +5,821.1 / +5,851.0
     -
   * - shift hold SS / TT / FF (ps)
     - as func
     - as func
     -
   * - Endpoints timed; excepted
     - 89,396; 576
     - 89,408; 576
     -
   * - pix_clk skew SS / FF (own report, 30 ps); insertion SS least / most
     - 27.9 / 23.6 ps; 419.4 / 447.3 ps
     - the same
     -
   * - hclk sinks; skew SS / FF; insertion SS least / most
     - 203; 2.3 / 1.7 ps; 108.2 / 110.6 ps
     - 206; 2.3 / 1.7 ps; 108.4 / 110.7 ps
     - three spare flops on leaves 0, 6 and 10
   * - SRAM leads SS (60 +- 20 ps)
     - 52.7 to 63.0 ps
     - the same
     -
   * - Sign-off's skew figure; port skew
     - 28.5 ps; 15.0 ps
     - the same
     -
   * - Power at TT on the workload; SRAMs; clock
     - 43.53 mW; 24.52; 3.58
     - 43.53 mW; 24.52; 3.58
     -
   * - Idle power (own check)
     - 10.38% (2.021 of 19.474 mW)
     - 10.39% (2.023 of 19.476 mW)
     -
   * - Static drop VDD / VSS (3%)
     - 1.46% / 2.32%
     - the same
     -
   * - SLVT share (35%)
     - 16.7%
     - 16.7%
     -
   * - Wire; vias
     - 1,139,584 um; 1,341,326
     - 1,139,891 um; 1,341,516
     - 307 um and 190 vias of the ECO's nets
   * - DRC; stock markers
     - clean; 48,081 in 15 rules
     - clean; 48,087 in 15 rules
     - six more V5.M6.AUX.2 markers, one on each new V5 via of the ECO in the drawn windows 83 and 86; release 1.3
       has 20,651 markers of that rule, which stock blocks break too
   * - LVS
     - passes, 123,455 nets
     - passes, 123,472 nets
     - 17 new nets
   * - Scan
     - 15 chains of 1,421; chain 15 203, inverted
     - chain 15 206, not inverted
     - three spare flops stitched into chain 15
   * - Mutants all / control; coverage lines / branches
     - 96.7% / 95%; 98.95% / 97.91%
     - 96.7% / 95%; 98.95% / 97.92%
     -
   * - Views check (models against the block)
     - 20 passed
     - 20 passed
     -

Nothing was skipped. The DRC sample covers 98 of 486 windows in each configuration, 3 of the 12 that hold the ECO's
changed shapes (run record ECO config done 1); the SRAM paths and power rest on the SRAM's typical-only view and
assumed power; ASAP7 has no LVS deck; and the RTL check rests 1,602 of 66,322 compare points on random runs, as the
sign-off notes say.
