Runs
====

Timing is at the slow corner with ideal clocks and estimated wires; no run has a clock tree yet, so hold is not
judged. Overflow is the global placer's density overflow, since nothing is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - `floorplan-m8-over-rows <floorplan-m8-over-rows.rst>`_
     - floorplan, stopped in the power grid (PDN-0179)
     - not run
     - not run
     - not run
     - not run
     - not run
     - core 267.84 x 179.28 um
   * - `place-1 <place-1.rst>`_
     - detailed placement
     - pix_clk -89.9, hclk +591.7, crossings +257.1
     - pix_clk -907.9, hclk 0
     - not judged
     - 0.099
     - not run
     - 18,976 um2 of cells, 59.3% utilization
   * - `check-floorplan-bad-input <check-floorplan-bad-input.rst>`_
     - floorplan check, failing as meant (4 items)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `early-1 <early-1.rst>`_
     - early sign-off on place-1, sdc failing on ports without limits
     - 
     - 
     - 
     - 
     - 
     - 
   * - `synth-effort <synth-effort.rst>`_
     - detailed placement, medium and high synthesis effort on one RTL
     - pix_clk -91.0 against -47.3
     - pix_clk -5,805.7 against -210.0
     - not judged
     - 0.099
     - not run
     - 59.5% against 59.6% utilization
   * - `place-2 <place-2.rst>`_
     - detailed placement
     - pix_clk -35.7, hclk +598.9, crossings +312.3
     - pix_clk -62.6, hclk 0
     - not judged
     - 0.100
     - not run
     - 19,160 um2 of cells, 59.7% utilization
   * - `place-3 <place-3.rst>`_
     - detailed placement, floorplan check passed
     - pix_clk -53.4, hclk +573.7, crossings +313.9
     - pix_clk -88.1, hclk 0
     - not judged
     - 0.099
     - not run
     - 19,197 um2 of cells, 59.7% utilization
   * - `equivalence-1 <equivalence-1.rst>`_
     - equivalence of place-3 and place-4 with the RTL: equivalent (runs 5 and 6)
     - 
     - 
     - 
     - 
     - 
     - 
   * - `solver-size <solver-size.rst>`_
     - solver synthesized alone at four sizes; 3 x 3 kept
     - 
     - 
     - 
     - 
     - 
     - solver 81,279 cells at 3 x 3
   * - `place-4 <place-4.rst>`_
     - detailed placement with setup repair, floorplan check and equivalence passed
     - pix_clk +7.6, hclk +600.7, crossings +217.4
     - 0
     - not judged
     - 0.099
     - not run
     - 59.8% utilization
