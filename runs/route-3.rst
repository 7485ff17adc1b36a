Route 3: the flow from the floorplan with the mended grid
=========================================================

Route 3 runs the whole flow again from the synthesis of route 1, since the power grid changed in the floorplan: a
VDD strap 1.6 um inside each of the west and east edges, and stacks of four cuts down to the SRAMs' M4 rails. The
M7 landings of those stacks are now 0.374 um wide (0.146 um for the core's two-cut stacks), against M7's largest
width of 0.64 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst, slow (ps)
     - Hold worst, fast (ps)
     - Cells, utilization
     - Other
   * - Placement
     - +13.8, ideal clocks
     - 
     - 125,088, 59.42%
     - SLVT 6.3%
   * - Clock tree
     - +20.4
     - +9.4
     - 126,954, 60.01%
     - 1,819 hold buffers, SLVT 6.2%
   * - Global route
     - +30.3
     - +10.0
     - 128,738, 60.47%
     - no overflow before or after repair; 1,957 hold buffers
   * - Detailed route and fill
     - +33.3
     - +7.7
     - 
     - 0 markers, 0 antenna violations; 1,164,913 um of wire, 1,490,739 vias

Timing here is the flow's own on the router's extraction. The sign-off of this layout is signoff-2.

The flow was run once more from the same placement after the loading of both corners moved into procedures of
``flow/scripts/load.tcl``. The clock tree, global route and route figures and the final DEF came out the same,
byte for byte (SHA-256 06f49914...397143e4), so the stages repeat exactly at 8 threads.
