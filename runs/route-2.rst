Route 2: the flow from the same placement with the chain ends mended
=====================================================================

Route 2 starts from the placement of route 1 with the mended chain reordering. The first global route overflowed
by 4 grid cells (3 after repair), all horizontal, at x = 212.0 and 190.4 um under the M9 straps at 212.76 and
191.16 um, where the stacks' landing pads on M4 and M6 close part of each row's tracks; M4 and M6 were at 31.7%
and 28.5% of their capacity. With no capacity cut on M4 and M6 (``GRT_LAYER_ADJUSTMENTS``) the route has no
overflow before or after repair, and detailed routing then closes with no marker.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup worst, slow (ps)
     - Hold worst, fast (ps)
     - Cells, utilization
     - Other
   * - Clock tree
     - see the clock report
     - 
     - 
     - 31 buffers without loads removed by the reordering
   * - Global route
     - +14.4
     - +10.0
     - 129,345, 60.46%
     - no overflow, repair added 1,498 cells
   * - Detailed route and fill
     - +17.5
     - +9.6
     - 
     - 0 markers, 0 antenna violations

Timing here is the flow's own on the router's extraction; the sign-off figures stand in the README.
