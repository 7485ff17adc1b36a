Clock tree 2: SRAM clock buffers and the gates' test-enable branch
==================================================================

The tree was built as in the first run, with the fixes that it named. The stage completed in 110 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup worst, TNS, failing endpoints
     - -57.4 ps, -968.7 ps, 58
     - +202.7 ps, 0, 0
   * - Hold worst
     - +12.3 ps
     - +4.8 ps
   * - SRAM leads
     - 36 to 92 ps
     - 41 to 70 ps

Hold repair inserted 10,631 buffers for 6,208 endpoints, and the cells grew from 125,371 to 136,816 (62.2%
utilization). The worst setup path crosses two gated branches, from the pixel input to the product generator:

::

   Startpoint: u_pixel_in.beat_data[97]$_DFF_P_
   Endpoint: u_product_gen.product_high[1][13][13]$_DFF_P_
     2.14  410.17 ^ u_pixel_in.beat_data[97]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_SL)
     0.83 1355.94 ^ u_product_gen.product_high[1][13][13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     6.33 1332.28   clock reconvergence pessimism
   -57.42   slack (VIOLATED)

With the gates at the root the two branches part at the root buffer, so the 5% derates act on almost the whole
400 ps of insertion delay and the pessimism removal returns only 6 ps. That is the price of the plan's gating at
the root. The repair itself stopped early: "Room was not short (17247 um^2 free, 88.0 % of the cells) ... At this
slack 1 % of the period is worth 2.3 % of area". The next run prices 1% of the period at 10% of area.

The clock report failed on this tree (skew 32.9 ps against 30 at the slow corner, and two SRAM leads out of
60 +- 20 ps). The trials of the SRAM taps had measured every SRAM with the others on other taps, and a buffer's
wire on a shared tap slowed it by up to 30 ps, so two SRAMs ended far from their targets. Global route 1 ran on
this tree (see its record).
