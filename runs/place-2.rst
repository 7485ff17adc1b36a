Placement 2: high-effort synthesis, channel from the new unit areas
===================================================================

After the choice of high synthesis effort the RTL had grown to 22,287 flip-flops, and a new synthesis with the
unit boundaries kept put the bank logic and the combiner at 2,464 um2, which rounds the channel before slice 2
up from 25.92 to 28.08 um (the floorplan document gives the rule). Everything else was unchanged. The run used
8 threads and placement seed 1; timing is at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - Synthesized cells, flip-flops
     - 111,985, 22,031
     - 113,202, 22,287
   * - Synthesis effort, estimate
     - medium, missed by 158 ps
     - high, missed by 24 ps
   * - Channel before slice 2
     - 25.92 um
     - 28.08 um
   * - Starting and placed utilization
     - 53.7%, 59.3%
     - 54.1%, 59.7%
   * - Placed cells (without taps)
     - 123,867
     - 125,061
   * - SLVT share
     - 9.6%
     - 7.2% (LVT 20.5%, RVT 72.2%)
   * - pix_clk WNS, TNS
     - -89.9 ps, -907.9 ps
     - -35.7 ps, -62.6 ps (3 endpoints)
   * - hclk worst slack
     - +591.7 ps
     - +598.9 ps
   * - Crossings worst slack
     - +257.1 ps
     - +312.3 ps
   * - Run time, wall (peak memory)
     - synthesis 36 s, floorplan 6 s, placement 80 s
     - synthesis 133 s (2.0 GB), floorplan 10 s (0.6 GB), placement 122 s (1.5 GB)
   * - Floorplan check
     - pass
     - pass (chains of 1,472 or 1,473 flip-flops and one of 201)

The same netlist had given -21.1 ps and -87.7 ps with the 25.92 um channel, so the channel's width moves the
result about as much as a placement seed does.

The three failing endpoints start at SRAM read data and run through a ripple of full adders, two into the bank's
read-modify-write registers and one into a combiner lane:

::

   Endpoint: u_window_comb.pair_product[9][27]$_DFF_P_
     239.8  239.8 v u_block_bank.u_bank0_sram1.u_macro/rd_out[56] (fakeram7_64x256)
      37.2  277.0 v _155233_/Y (AND2x4_ASAP7_75t_SL)
      27.6  304.6 ^ _155235_/CON (FAx1_ASAP7_75t_SL)
     ...
                   -35.7   slack (VIOLATED)

The plan's early SRAM clock, about 60 ps, covers these once the tree is built. Not run: clock tree, timing and
hold repair, routing. The SRAM's view is typical only, so these figures are estimates.
