Sign-off 7: release 1.1 and the ECO of release 1.2 from one clean checkout
==========================================================================

``make signoff FLAT_IRQ_SIGNOFF_ARGS=--record`` on a clean clone of commit 03d0b9d with an empty build folder and
the locked limits beside the clone, with sign-off command 1.6d on 15 cores and 8 threads. The target built release
1.1 to GDS, ran the sign-off command on signoff/sardana_glm.toml and the project's own checks on that layout, then
applied the patches of eco/flat_irq/ to a copy, synthesized it, ran the ECO on release 1.1's final database, ran the
sign-off command on signoff/sardana_glm_flat_irq.toml and the project's own checks on the ECO's layout. It exited 0
after 70 min 13 s. Release 1.1's figures were compared with its record (signoff-5), and the ECO's were written to
runs/signoff.csv under the name sardana_glm_flat_irq.

Release 1.1:

::

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS sardana_glm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 (the ECO):

::

   PASS  equiv        6 of 6 items passed, 336 s
   PASS  frozen       7 of 7 items passed, 344 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  drc          3 of 3 items passed, 1550 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 44612 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  rtl          7 of 7 items passed, 1578 s
   PASS  mutants      2 of 2 items passed, 1692 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm_flat_irq: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Synthesized cells (sign-off's count), placed cells, cell area
     - 92,907, 112,086, 17,766 um2
     - 92,748, 112,115, 17,770 um2
   * - ECO: cells added, removed, resized, moved; nets rerouted (goals 300, 100, none, 0; 1,200)
     -
     - 36, 7, 0, 0; 124
   * - Setup slack func SS / TT / FF (ps)
     - +32.4 / +213.3 / +282.3
     - +32.4 / +213.9 / +283.4
   * - Hold slack func SS / TT / FF (ps)
     - +22.9 / +14.7 / +8.7
     - +22.9 / +14.7 / +8.7
   * - hclk setup SS; hold FF (ps)
     - +681.8; +10.7
     - +655.6; +10.7
   * - Power at TT on the workload; SRAMs; clock
     - 42.78 mW; 24.52; 3.53
     - 42.77 mW; 24.52; 3.53
   * - Static drop VDD / VSS
     - 1.55% / 2.24%
     - 1.55% / 2.24%
   * - Wire
     - 1,082,126 um
     - 1,083,866 um
   * - Stock DRC markers, rules
     - 44,592, 16
     - 44,612, 16
   * - Mutants all / control; coverage lines / branches
     - 96.7% / 95%; 98.94% / 97.90%
     - 96.7% / 95%; 98.95% / 97.90%
   * - Own checks
     - floorplan pass; SLVT 12.5%; clock report pass (pix_clk skew 24.7 / 28.0 ps); scan 33; reset 128; idle
       9.91%; views 20; bench-x 12; acceptance 2
     - floorplan pass; SLVT 12.5%; clock report pass (pix_clk skew 24.8 / 28.1 ps, hclk 203 sinks, 2.9 / 2.5 ps);
       scan 33 (chain 15 203 flops); reset 128; idle 9.92% (1.856 of 18.712 mW); views 20 (views-5); bench-x 12;
       acceptance 2

The timing tables by capture clock, mode and corner are in the README. The ECO's layout differs from release 1.1's
only at the new logic: the setup and hold worst slacks are the same paths, and the hclk setup worst is now the
read path to hrdata[4] (run record ECO flat interrupt 1). Sign-off's own skew figure is 34.0 ps (34.2 in release
1.1), with the nested word gates, while the project's clock report reads 24.8 ps on the registers.

Nothing was skipped. The DRC sample covers 98 of 486 windows in both runs, the SRAM paths and power rest on the
SRAM's typical-only view and assumed power, and ASAP7 has no LVS deck, as the sign-off notes say.
