Placement 1: first full RTL
===========================

The first complete RTL was synthesized at 1.0 GHz and taken through the floorplan, global placement, scan
stitching, electrical repair and detailed placement, at 8 threads and placement seed 1. Timing is at the slow
corner with ideal clocks and estimated wires; no clock tree or timing repair has run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 111,985 (22,031 flip-flops), 25,533 um2 with the SRAMs
   * - Synthesis estimate
     - clock missed by 158 ps (FLOW-040)
   * - Core, die
     - 267.84 x 179.28 um, 272.16 x 183.60 um
   * - Starting and placed utilization
     - 53.7%, 59.3%
   * - Placed cells (without taps)
     - 123,867
   * - Vt mix of the placed cells
     - LVT 22.1%, RVT 68.2%, SLVT 9.6%
   * - pix_clk WNS, TNS
     - -89.9 ps, -907.9 ps (96 endpoints)
   * - hclk worst slack
     - +591.7 ps
   * - Crossings (set_max_delay) worst slack
     - +257.1 ps
   * - Scan chains
     - 15 of 1,455 or 1,456 flip-flops on pix_clk, one of 201 on hclk
   * - Run time (wall, peak memory)
     - synthesis 36 s (1.1 GB), floorplan 6 s (0.6 GB), placement 80 s (1.5 GB)

The worst paths start at the SRAM read data, 240 ps after the clock with the 10% derate, and run through a
ripple of full adders into the combiner's vertical pair registers:

::

   Startpoint: u_block_bank.u_bank1_sram2.u_macro
   Endpoint: u_window_comb.pair_channel[3][17]$_DFF_P_
     239.8  239.8 v u_block_bank.u_bank1_sram2.u_macro/rd_out[112] (fakeram7_64x256)
      33.6  273.4 v _136931_/Y (AND2x2_ASAP7_75t_L)
      34.4  307.8 ^ _136934_/CON (FAx1_ASAP7_75t_L)
      ...   (the carry runs on through full adders)
                   -89.9   slack (VIOLATED)

Of the 96 failing endpoints, 58 are in the window combiner, 18 in the block-sum banks, 2 in the product
generator and 18 in the solver's fused and reciprocal units. The synthesis estimate had already named the
combiner's window_valid as the start of its latest path. The SRAM read and the vertical add share one stage in
the RTL. The plan takes the SRAM clock about 60 ps ahead of the registers, which these paths gain once the tree
is built, but that still leaves some 30 ps to find in the RTL or in synthesis.

The SLVT share is far under the 35% bound, so the Vt mix leaves room for repair.

Not run: clock tree, timing and hold repair, routing. The SRAM's timing rests on its typical-only view, so its
figures are estimates. The placed cell count, 123,867, is more than twice the plan's 50,000 and above the
specification's limit of 100,000, since synthesis gave 111,985 cells against the plan's 55,000.
