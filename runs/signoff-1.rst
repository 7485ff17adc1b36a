Sign-off 1: the whole sign-off on route 2
=========================================

``signoff run signoff/sardana_glm.toml -j 8`` on the final database and GDS of route 2 took 74 minutes and ended
``SIGNOFF FAIL``, with 26 checks passed, three failed and five not applicable:

::

   FAIL  ir           1 of 2 items passed, 3461 s
           fail drop/VDD: 3.2261 % (at most 3), 22.6 mV at input17562 (2.403, 38.61)
   FAIL  drc          3 of 4 items passed, 4248 s
           fail rule/M7.W.2: 44 of 'Max. horizontal width of M7 : 640nm' at (29.16, 87.65) in sardana_glm,
           (29.16, 88.42) in sardana_glm, (29.16, 89.18) in sardana_glm and 41 more; stock blocks have none
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sardana_glm: run once with --record, and commit it
   SIGNOFF FAIL sardana_glm (not signed off): 26 passed; failed: ir, drc, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

The checks that passed include slack (36 of 36 items: both modes at SS, TT and FF), clocks, electrical, sdc,
constrained, exceptions, corners, parasitics, equiv, rtl, structure, crossings (11 of 11, 203 crossings), gatesim
(24 of 24), bench, coverage, mutants, power, routing, lvs, grid, macros and placement. Its main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, SS / TT / FF
     - 19.7 / 218.5 / 299.7 ps
   * - Hold slack, func and shift, SS / TT / FF
     - 23.1 / 14.1 / 9.5 ps
   * - Setup slack, shift, SS
     - 5,601 ps
   * - Clock latency and skew (pix_clk, SS)
     - 306 ps, 48.6 ps; port registers within 26.9 ps of the mean
   * - Power at TT on the workload
     - 53.3 mW, of it 35.0 mW in the SRAMs and 2.9 mW in the clock tree
   * - Static drop
     - VDD 22.6 mV (3.23%), VSS 20.3 mV (2.90%)
   * - Cells
     - 113,693 synthesized, 129,345 placed, 19,780 um2 of cells, 60.5% utilization
   * - Wire
     - 1,196,659 um, 1,504,111 vias, no router marker
   * - Coverage, mutants
     - 99.09% of lines, 98.12% of branches; 86.7% of 30 and 95% of 20 in control logic

The drop is large over the west half of the core and under 1.6 mV east of slice 2. Along the row at y = 38.61 um
it is 5.1 mV at the VDD strap at x = 18.36 um and rises to 22.6 mV at the west edge, 16.2 um away, where the front
end switches on every beat: the rails there are fed from one side only, since the strap pattern puts VSS straps
5.4 um inside the edges and its first VDD strap 16.2 um in. The grid now has a VDD strap 1.6 um inside each of the
west and east edges.

The 44 DRC markers stand in the windows that the deck checked, along the M9 straps over the SRAMs: the stacks from
M9 to the SRAMs' M4 rails had 14 cuts across the strap, so their landing on M7 was 1.6 um wide, over M7's largest
width of 0.64 um. Those stacks now keep to four cuts (0.374 um of M7), as the core's stacks keep to two.

The record check needs one run with ``--record``, which the next whole run makes.

The project's own checks on the same layout (``make signoff`` runs them after the command):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Idle power at TT, gate-level activity, extracted parasitics
     - 1.717 mW idle against 18.712 mW workload, 9.17% (at most 15%); 5 passed, 0 failed
   * - Scan shift through every chain of the routed netlist
     - 33 passed, 0 failed
   * - Four-state reset run, RTL and routed netlist
     - 128 passed, 0 failed
   * - Clock report on extracted parasitics
     - fails: pix_clk skew 55.5 ps at SS (bound 30), 28.4 ps at FF; the six SRAM leads 28.9 to 38.0 ps at SS
       (bound 60 +- 20) and 21.3 to 30.0 ps at FF
