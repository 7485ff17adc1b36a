Placement 4: setup repair before the tree
=========================================

Placements 1 to 3 missed pix_clk by 20 to 55 ps, always on paths from SRAM read data through the ripple adders
of the vertical pair and of the read-modify-write. The worst of placement 3 ended on a single INVx1 that drove
22 fF of wire into the combiner's pair register, with a slew of 240 ps:

::

   Startpoint: u_block_bank.u_bank0_sram1.u_macro
   Endpoint: u_window_comb.pair_product[9][28]$_DFF_P_
     239.8  239.8 ^ u_block_bank.u_bank0_sram1.u_macro/rd_out[56] (fakeram7_64x256)
     ...   (a ripple of FAx1 cells)
      98.1  896.8 ^ _200585_/Y (INVx1_ASAP7_75t_SL)
      44.8  941.6 ^ u_window_comb.pair_product[9][28]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
                   -53.4   slack (VIOLATED)

Electrical repair had left that driver alone, since it met its slew limit. A setup repair on the placement wires
(repair_timing -setup after repair_design) now sizes such drivers before the clock tree is built. The RTL also
changed between the runs (the solver's index reads and the reset synchronizer's hold stage). The run used 8
threads and placement seed 1, with ideal clocks at the slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 3
     - Placement 4
   * - Synthesized cells
     - 113,505
     - 113,279
   * - Placed cells (without taps)
     - 125,549
     - 125,371
   * - Placed utilization
     - 59.7%
     - 59.8%
   * - Vt mix
     - LVT 19.9%, RVT 72.5%, SLVT 7.6%
     - LVT 20.5%, RVT 72.9%, SLVT 6.7%
   * - pix_clk WNS, TNS
     - -53.4 ps, -88.1 ps
     - +7.6 ps, 0
   * - hclk worst slack
     - +573.7 ps
     - +600.7 ps
   * - Crossings worst slack
     - +313.9 ps
     - +217.4 ps
   * - Placement time, wall
     - 128 s
     - 163 s (the repair took 25 s)

The repair resized 11,768 cells, 9,298 of them by a Vt swap, and inserted 147 buffers. It drove some scan links
through CKINVDCx20, a clock inverter, which the scan check did not follow, so the first check of this placement
failed with chain 5 cut after 339 flops. The check and the stitcher's tracer now follow CKINV cells like any
other inverter, and the check passes (15 pix_clk chains of 1,472 or 1,473 flops, one hclk chain of 201).

Not run: clock tree, hold repair, routing. The SRAM has a typical view only, so the figures on its paths are
estimates.
