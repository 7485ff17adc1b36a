Route 1: the flow from synthesis to GDS
=======================================

The first detailed route, on global route 5 (trial b), took 51 s on 8 threads and left 8 spacing markers on M1 to
M4, two on each layer along x = 59.17 um from y = 45.36 to 139.68 um, where the SRAMs of slices 0 and 1 stood back
to back 0.014 um apart. The SRAM's obstructions reach its edges, so two abutting macros break the spacing rules
whatever the router does. Filler placement then stopped (DPL-0050, no filler for the RVT implant), since only
LVT fillers were listed. Slice 1 now stands ``MACRO_BACK_GAP`` (0.54 um) east of slice 0, and the fillers of all
three Vts are listed.

The whole flow then ran again from synthesis (``make final`` on a clean build folder, 8 threads):

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup worst, slow (ps)
     - Hold worst, fast (ps)
     - Cells, utilization
     - Other
   * - Synthesis
     - 116 s
     - 
     - 
     - 113,699 (22,288 registers), 25,867.6 um2
     - 
   * - Floorplan
     - 9 s
     - 
     - 
     - core 270.00 x 179.28 um, start 53.92%
     - 
   * - Placement
     - 108 s
     - +14.3, ideal clocks
     - 
     - 125,284, 59.43%
     - SLVT 6.5%
   * - Clock tree
     - 174 s
     - +25.1
     - +9.6
     - 127,465, 60.12%
     - 1,801 hold buffers, SLVT 9.4%
   * - Global route
     - 40 s
     - +15.9
     - +10.1
     - 128,721, 60.35%
     - no overflow; 1,262 hold buffers
   * - Detailed route and fill
     - 63 s
     - +28.1
     - +9.8
     - 
     - 0 markers, 0 antenna violations; 1,166,651 um of wire, 1,479,282 vias
   * - GDS
     - 28 s
     - 
     - 
     - 
     - 278 cell masters; the SRAM cell is empty

Timing after routing is the flow's own, on the router's extraction (one RC set for both corners). The peak memory
of any stage was 3.1 GB.

The layout of this run is functionally wrong, and was replaced by route 2. The bench's workload run on the final
netlist (gate-level, for the idle power check) failed from the first windows on, with unknown and wrong
coefficients, and the sign-off equivalence check found 95 of 22,288 registers whose next state differs from the
synthesized netlist. The chain reordering had moved the scan_out end of each chain at the buffer next to the old
last flip-flop. Repair shares those buffers and inverters between the scan output and the flip-flop's functional
loads, so the loads behind them moved to the new last flip-flop too. The reordering now cuts at the buffer nearest
the flip-flop among those that serve scan_out alone. Scan shift (33 items) and the four-state reset run (128
items) had passed on this netlist, since neither depends on the moved loads.

The sign-off groups logic, layout, decks, timing and project ran on this layout for 25 minutes before they were
stopped: size, placement, grid, macros, crossings (11 of 11), electrical, parasitics, slack (36 of 36), corners
and lvs passed; equiv failed as above; structure failed on ten unread AHB inputs that were not yet listed; power
and ir could not run, since the workload failed.
