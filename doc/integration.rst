Integration notes
=================

Sardana-GLM is one hard block, sardana_glm, and the image processor carries four of them, one per imaging column.
This page lists what the chip needs to know to place, connect, time and test a copy. The ports and registers are
specified in the interface document (Sardana-GLM interface), and the layout in the floorplan document (Sardana-GLM
floorplan).

Views
-----

The Makefile builds the hand-off views from a clean checkout. Until the block is signed off, each view is that of
the last run named in the README.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - View
     - Content
   * - Netlist
     - The routed Verilog netlist, with the six fakeram7_64x256 macros as instances.
   * - LEF
     - The block's abstract: outline, pins and obstructions on M1 to M7, supply pins on M9.
   * - Liberty
     - Timing views at the slow, typical and fast corners, each written in a session of its own from an SDC
       without driving cells.
   * - SPEF
     - Extracted parasitics at each corner.
   * - SDC
     - The functional and shift modes (constraints/sardana_glm_func.sdc, constraints/sardana_glm_shift.sdc).
   * - GDS
     - The block with the SRAM layouts merged.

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
