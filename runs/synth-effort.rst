Synthesis effort: medium against high
=====================================

Placement 1 missed pix_clk by 89.9 ps, and its synthesis estimate had missed by 158 ps. The same RTL (the
version with 22,117 flip-flops, newer than that of placement 1) was synthesized at the default medium effort and
at high effort, and each netlist went through the unchanged floorplan and placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - Medium
     - High
   * - Synthesized cells, area with SRAMs
     - 113,461, 25,694 um2
     - 113,187, 25,687 um2
   * - Synthesis estimate
     - missed by 103 ps
     - missed by 20 ps
   * - Placed pix_clk WNS, TNS
     - -91.0 ps, -5,805.7 ps
     - -47.3 ps, -210.0 ps (13 endpoints)
   * - hclk and crossing worst slack
     - +544.1 ps, +142.0 ps
     - +553.4 ps, +332.3 ps
   * - Placed utilization
     - 59.5%
     - 59.6%
   * - SLVT share
     - 8.0%
     - 7.2%
   * - Synthesis time
     - 69 s
     - 104 s

High effort builds again at medium and keeps the better netlist (FLOW-047 rated medium 15.7% worse). It cut the
placed TNS by a factor of 27 for 35 s more, with no more area, so the synthesis script now runs at high effort.

The 13 endpoints still failing all start at SRAM read data (240 ps after the clock) and pass a chain of full
adders into the bank's read-modify-write registers and the combiner's lanes:

::

   Startpoint: u_block_bank.u_bank0_sram1.u_macro
   Endpoint: u_block_bank.rmw_field[9][23]$_DFF_P_
     239.8  239.8 v u_block_bank.u_bank0_sram1.u_macro/rd_out[56] (fakeram7_64x256)
      58.3  298.1 v _151069_/Y (AO33x2_ASAP7_75t_SL)
      34.9  333.0 ^ _151073_/CON (FAx1_ASAP7_75t_SL)
     ...

These are the paths that the plan's early SRAM clock (about 60 ps) is meant to relieve once the tree is built.
