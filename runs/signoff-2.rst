Sign-off 2: the whole sign-off on route 3
=========================================

``signoff run signoff/sardana_glm.toml -j 8 --record`` on the final database and GDS of route 3 took 81 minutes
(peak 16.4 GB) and ended:

::

   PASS  ir           2 of 2 items passed, 4072 s
   PASS  drc          3 of 3 items passed, 4533 s
   PASS  mutants      2 of 2 items passed, 4619 s
   PASS  rtl          7 of 7 items passed, 4820 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sardana_glm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check of the configuration ran, in both modes and at the slow, typical and fast corners. ``record`` wrote
``runs/signoff.csv`` on this run, which later runs are held to.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - 39.0 / 203.7 / 275.9 ps
   * - Setup slack, shift, SS
     - 5,593 ps
   * - Hold slack, func and shift, SS / TT / FF
     - 21.5 / 14.1 / 8.5 ps
   * - Clock latency and skew (pix_clk, SS)
     - 310 ps, 60.4 ps; port registers within 37.1 ps of the mean (sign-off's bound: 5% of the period)
   * - Power at TT on the workload
     - 53.6 mW, of it 35.0 mW in the SRAMs, 3.1 mW in the clock tree and 1.0 mW of leakage
   * - Static drop
     - VDD 1.77%, VSS 2.24% (15.7 mV), at most 3%
   * - DRC
     - 0 markers in 107 of the die's 532 windows; 43,344 markers of 14 rules that stock blocks break too
   * - Cells and area
     - 113,693 synthesized, 128,738 placed, 19,787 um2 of cells, 9,337 um2 of SRAMs, 60.5% utilization
   * - Wire
     - 1,164,913 um, 1,490,739 vias, no router marker
   * - Bench, coverage, mutants
     - 16 of 16; 99.09% of lines and 98.12% of branches; 86.7% of 30 and 95% of 20 in control logic

What the checks left out, as their notes say: DRC ran on a fifth of the die's windows; the RTL check proved 66,723
of 68,622 compare points and took the other 1,899 (product generator terms) over 20,000 random cycles; ASAP7 has
no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the SRAM has
only a typical timing view, so paths through it are estimates, and its power is what its Liberty gives; the drop
is static with ideal supplies on the block's M9 pins; power leaves out glitches, since the activity comes from a
run without cell delays.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Idle power at TT, gate-level activity, extracted parasitics
     - 1.858 mW idle against 18.996 mW workload, 9.78% (at most 15%); 5 passed, 0 failed
   * - SLVT share of the routed design (``make vt-share``)
     - 10.1% of 128,738 cells (LVT 15.0%, RVT 74.9%), at most 35%; with a bound of 5% on the command line the
       check fails, as it should
   * - Scan shift through every chain of the routed netlist
     - 33 passed, 0 failed
   * - Four-state reset run, RTL and routed netlist
     - 128 passed, 0 failed
   * - Clock report on extracted parasitics
     - fails on 6 items: pix_clk skew 62.6 ps at SS (bound 30), 25.1 ps at FF; insertion 302 to 365 ps at SS and
       184 to 209 ps at FF; five SRAMs lead their registers by 28.7 to 39.6 ps at SS (bound 60 +- 20), the sixth by
       43.5 ps, and all by 21.6 to 36.7 ps at FF
