Clock tree 4: SRAM taps tried one SRAM at a time
================================================

The SRAM tap trials now take one SRAM at a time while the others stay on their choices, in two rounds. Everything
else was as in clock tree 3. The stage ran in 151 s and met setup and hold at both corners on placement estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Fast
   * - Setup worst (pix_clk, hclk, crossings)
     - +10.7, +487.9, +17.5 ps
     - +200.2 ps
   * - Hold worst
     - +18.1 ps
     - +9.3 ps
   * - SRAM leads
     - 11.2 to 71.1 ps
     - 28.5 to 56.5 ps

Repair added 10,589 cells, 10,347 of them hold buffers for 6,176 endpoints, most of them scan inputs. The design
now has 137,139 cells (LVT 19.0%, RVT 70.6%, SLVT 10.4%) at 62.1% utilization.

The clock report (``make clock-report``) fails on this tree, on three items:

::

   FAIL pix_clk  slow   22087 sinks  insertion 401.3 / 409.3 / 464.6 ps (least, mean, most)  skew 63.3 ps (bound 30)
   FAIL pix_clk  fast   22087 sinks  insertion 234.1 / 254.4 / 273.3 ps (least, mean, most)  skew 39.2 ps (bound 30)
   FAIL u_block_bank.u_bank0_sram1.u_macro   slow  clock 398.0 ps, 384 registers at 409.2 ps mean, lead 11.2 ps (bound 60 +- 20)

The builder had left 16 ps of skew. Setup repair delayed 25 registers by up to 55 ps (rmw_select of the banks, the
FIFO's write pointer, the line accumulators' field enables) to close setup, and the SRAM of bank 0 in slice 1 found
no tap nearer than 11 ps ahead. Its hold still holds at the fast corner with a 28.5 ps lead. Whether any of the 25
registers lies on a port path, where sign-off's bar applies, was not checked.

A variant that kept two SRAMs off one tap and repeated the rounds until none moved gave leads of 26 to 92 ps, two of
them out of bounds, and was stopped before repair. The script went back to the two rounds above, and the stage was
run once more from placement with the same result, figure for figure.

The same report run with ``CTS_MAX_SLEW=40`` on the command line, a bound that the tree misses on purpose, fails
one item more (``FAIL pix_clk  clock slew at registers 59.5 ps (bound 40)``, 4 items), as it should.
