Placement 5, clock tree 6 and global route 5: the flow rebuilt with narrow stacks
================================================================================

The whole flow ran again from synthesis with the scan_en bound in the flow SDC, the chain reordering of clock tree
5 and via stacks of two cuts (``PDN_STACK_COLUMNS``). Synthesis took 120 s, the floorplan 8 s, placement about
130 s, the clock tree 160 s and each global route under 100 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 5
     - Clock tree 6
     - Global route 5
   * - Setup worst (slow)
     - +14.9 ps, ideal clocks
     - +17.5 ps
     - +18.5 ps
   * - Hold worst (fast)
     - not judged
     - +9.3 ps
     - +10.1 ps
   * - Hold buffers inserted
     - 
     - 1,618
     - 1,680
   * - Cells, utilization
     - 125,113, 59.4%
     - 127,932, 60.1%
     - 129,484, 60.5%
   * - Overflow
     - 
     - 
     - 0 tracks

Start utilization is 53.9% on a core of 48,405.6 um2 (synthesis gave a slightly different area than before, and
the floorplan sizes the core from it). The SLVT share is 8.1% after the tree.

With the narrow stacks the first global route overflowed on only two grid cells, both horizontal, at x = 190.4 um
and y = 159 to 161 um beside the strap at 191.16 um, with M4 at 35.1% and M6 at 28.5% usage. A route that repeats
the same settings with 100 congestion rounds in place of the early end kept both (trial a). Cutting the M4 and M6
capacity by 0.05 in place of 0.1 (trial b) left the same two before repair, and none after repair and the
incremental route; it is the setting now in the flow. Repair at this stage added 1,552 cells, of them 1,680 hold
buffers, most on the SRAMs' inputs, and removed others.

The clock report on clock tree 6 still fails: pix_clk skew 47.2 ps at the slow corner and 44.0 ps at the fast one
(bound 30), insertion 333 to 380 ps, and the SRAMs of slice 0 lead their registers by only 31.2 and 37.7 ps (bound
60 +- 20). Their hold holds at the fast corner.
