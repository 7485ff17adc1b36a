Placement 3: reset synchronizer with a held stage
=================================================

The RTL's reset synchronizer gained a third register, which keeps the reset one edge longer on release, and the
constraints were rewritten without a change of meaning. The flow ran unchanged from placement 2. This is the
database that the floorplan check and the equivalence check (run 5) judged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 2
     - Placement 3
   * - Synthesized cells, flip-flops, area
     - 113,202, 22,287, 25,757 um2
     - 113,505, 22,288, 25,775 um2
   * - Synthesis estimate
     - missed by 24 ps
     - missed by 19 ps
   * - Starting and placed utilization
     - 54.1%, 59.7%
     - 54.2%, 59.7%
   * - Placed cells (without taps)
     - 125,061
     - 125,549
   * - Vt mix
     - LVT 20.5%, RVT 72.2%, SLVT 7.2%
     - LVT 19.9%, RVT 72.5%, SLVT 7.6%
   * - pix_clk WNS, TNS
     - -35.7 ps, -62.6 ps
     - -53.4 ps, -88.1 ps
   * - hclk worst slack
     - +598.9 ps
     - +573.7 ps
   * - Crossings worst slack
     - +312.3 ps
     - +313.9 ps
   * - Run time, wall
     - synthesis 133 s, floorplan 10 s, placement 122 s
     - synthesis 126 s, floorplan 11 s, placement 128 s

A change of one register moved the worst slack by 18 ps, about what the channel's width or a new draw of the
cells moves it, so the three placements agree on a miss of 20 to 55 ps at SRAM read paths. The same inputs
gave the same placed netlist byte for byte when placement 2 was repeated, so the runs repeat.

The floorplan check passed all its items, and the equivalence check proved the placed netlist equal to the RTL.
Not run: clock tree, timing and hold repair, routing.
