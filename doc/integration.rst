Integration notes
=================

Sardana-GLM is one hard block, sardana_glm, and the image processor carries four of them, one per imaging column.
This page lists what the chip needs to know to place, connect, time and test a copy. The ports and registers are
specified in the interface document (Sardana-GLM interface), and the layout in the floorplan document (Sardana-GLM
floorplan).

Views
-----

The Makefile builds the hand-off views from a clean checkout. ``make views`` writes them from the final database
into the views folder of the build (``build/flow/views``). Until the block is signed off, each view is that of
the last run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - View
     - File
     - Content
   * - Netlist
     - sardana_glm.v
     - The routed Verilog netlist without taps, decaps and fillers, with the six fakeram7_64x256 macros as
       instances.
   * - LEF
     - sardana_glm.lef
     - The block's abstract, a CLASS BLOCK macro of 274.32 x 183.60 um. The 395 signal pins are on M4 on the
       west and east edges and on M5 on the north edge. VDD and VSS are pins on the M9 straps, which are also
       repeated as M9 obstructions. Obstructions cover M1 to M9 and the threshold-voltage implant layers, and the
       M8 straps over the SRAMs are among the M8 obstructions.
   * - Liberty
     - sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib
     - One cell, sardana_glm, at the SS, TT and FF corners of the cells, with the SRAM's typical view in all
       three. Each is written in a session of its own from the functional mode without its set_driving_cell
       lines (constraints/sardana_glm_views.sdc) and the extracted parasitics. The arcs include the block's
       clock trees, which the model also gives as clock tree paths, so a top must time it with propagated
       clocks. The setup and hold arcs contain the block's derates, while the clock-to-output arcs are
       underated, so that the top's own derates apply to them. The cell's area is the sum of its cells
       (28,885 um2), not the outline.
   * - SPEF
     - sardana_glm.spef
     - The router's extraction, one RC set for every corner, since the PDK has a single set of extraction rules.
   * - SDC
     - sardana_glm_func.sdc, sardana_glm_shift.sdc
     - The functional and shift modes, with the clocks and ports files that they source (sardana_glm_clocks.sdc,
       sardana_glm_ports.sdc). The ports file also sources the sign-off tool's SDC helper
       (/opt/signoff/sdc.tcl), which places the port budgets at the mean clock arrival.
   * - GDS
     - sardana_glm.gds
     - The block with the standard cells' layouts merged. The six fakeram7_64x256 cells are empty, since the
       platform has no layout for that SRAM.

Clocks and resets
-----------------

pix_clk runs at 1.0 GHz and hclk at 400 MHz, and they are asynchronous. The block adds no clock of its own. Every
path between the two clocks goes through a synchronizer or data that a synchronizer qualifies, and each is bounded
by a maximum delay of one pix_clk period. pix_rst_n is asynchronous and may be driven from any reset source. hresetn
must be released in step with hclk, as AHB requires, since it is used directly as a synchronous reset.

Port timing
-----------

The budgets below are those of the specification and are met at the block's ports, counted from the mean clock
arrival at the registers. The port registers sit within 5% of the period or 30 ps of that mean.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget
     - Outside the block
   * - pix_*
     - 400 ps input delay
     - The front end abuts the west edge.
   * - coef_*
     - 450 ps input and output delay, 5 fF
     - The comparator sits beside the east edge.
   * - hsel to hready, hrdata, hreadyout, hresp, irq
     - 1.2 ns input and output delay, 10 fF
     - The fabric reaches the north edge.

Comparator
----------

The comparator must take a coefficient beat at least once in every four cycles while coef_valid is high. The
interface document states the burst that this covers and what happens to a slower one.

Power
-----

The block's supply pins are VDD and VSS on M9 straps. The static drop of 3% per rail is the block's whole budget in
the specification, with 3 mW assumed for each SRAM. A chip that adds its own drop above the block must share the
limit between the levels, since the drops add.

Scan
----

There are 16 chains. Chains 0 to 14 hold the pix_clk flip-flops, balanced within 5% of each other, and chain 15
holds the hclk flip-flops. The chains have no lockup latches, so each chain is shifted by its own clock. The scan
flip-flop (SDFH) has only an inverted output, so a chain's data comes out inverted at every stage. The integration
test must take that into account.
