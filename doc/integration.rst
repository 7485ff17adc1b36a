Integration notes
=================

Sardana-GLM is one hard block, sardana_glm, and the image processor carries four of them, one per imaging column.
Each instance takes its column's pixel stream on the west edge, sends coefficients to its comparator on the east
edge and is configured over AHB-Lite on the north edge. The chip places, times and powers the block from the
views below alone. The ports and registers are specified in the interface document (Sardana-GLM interface), and
the layout in the floorplan document (Sardana-GLM floorplan).

The figures on this page come from the final layout of run route-5 and from its views and views check, run
views-3. The static drop and the sign-off extraction are those of its sign-off run, signoff-4, which passed.

Views
-----

``make views`` writes every view from the final database into ``build/flow/views`` and then runs the views check
(below). From a built final layout it took a little over two minutes at eight threads, beside a sign-off run
(run views-3).

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - File
     - Size
     - Content
   * - sardana_glm.lef
     - 0.4 MB
     - The abstract, a CLASS BLOCK macro of 274.32 x 183.60 um with the 395 signal pins and the VDD and VSS
       pins on the M9 straps. M1 to M7 are obstructed over the whole outline. On M8 and M9 only the block's own
       metal is obstructed (the straps, and on M8 the landings of the supply stacks), so the chip's grid can
       cross the block between the straps.
   * - sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib
     - 1.0 MB each
     - The functional mode at SS, TT and FF, each written in a session of its own from the final database,
       its parasitics and the functional constraints without their drivers. The arcs hold the block's clock
       trees, which the model also gives as clock tree paths, so the chip must time it with propagated clocks.
       Setup and hold arcs carry the block's 5% derates. The clock-to-output arcs are underated, so the chip's
       own derates apply to them. The cell's area is the sum of its cells, not the outline.
   * - sardana_glm.v
     - 18 MB
     - The routed netlist without taps, decaps and fillers, for simulation. The six fakeram7_64x256 SRAMs are
       instances.
   * - sardana_glm_routed.v
     - 25 MB
     - The same netlist with every tap, decap and filler cell, for the chip's LVS and physical checks.
   * - sardana_glm.spef
     - 207 MB
     - The router's extraction. The kit's extraction rules hold a single RC corner, so this one file serves SS,
       TT and FF alike. Sign-off extracts again with the same rules and reads about 6 ps more setup slack at
       SS (39.5 against 33.5 ps, signoff-4).
   * - sardana_glm_func.sdc, sardana_glm_shift.sdc
     - 0.2 MB each
     - The two modes, standalone: every port budget is a number, and no file is sourced (see Port budgets).
   * - sardana_glm.gds
     - 192 MB
     - The block with the standard cells' layouts merged.

The GDS holds the six SRAMs as empty cells named fakeram7_64x256, because the platform has no layout for that
SRAM. The chip must replace that cell with the memory's real layout before its own DRC and LVS, and check that
the memory fits the 33.25 x 46.8 um outline and the M1 to M4 pins of the abstract that the block was built on.

Outline and pins
----------------

The block is 274.32 um wide (east-west) and 183.60 um tall, with the core 2.16 um inside every edge. Every
signal pin is a 0.084 um stub on the die edge. No pin is on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 40 10 10 10 30

   * - Pins
     - Count
     - Edge
     - Layer
     - Span (um, from the south-west corner)
   * - pix_valid, pix_data[119:0], pix_line_start, pix_swath_start, pix_swath_end
     - 124
     - west
     - M4
     - y = 21.04 to 150.25
   * - coef_valid, coef_ready, coef_data[127:0], coef_channel[1:0], coef_window[5:0], coef_last, coef_flat
     - 140
     - east
     - M4
     - y = 41.20 to 156.40
   * - AHB-Lite inputs and outputs, irq, scan_in[15], scan_out[15]
     - 96
     - north
     - M5
     - x = 25.93 to 92.94, over SRAM slices 0 and 1
   * - pix_rst_n, hresetn, scan_en
     - 3
     - north
     - M5
     - x = 131.24 to 131.44
   * - pix_clk, hclk
     - 2
     - north
     - M5
     - x = 136.14 and 138.16, the middle of the edge
   * - scan_in[i], scan_out[i], i = 0 to 14
     - 30
     - north
     - M5
     - x = 10.67 to 263.68, each pair above its chain
   * - VDD, VSS
     - 2
     - top
     - M9
     - 27 vertical straps of 1.6 um, y = 2.15 to 181.45

Abutment and spacing
~~~~~~~~~~~~~~~~~~~~

Only the south edge is free of pins, so a neighbour can abut the block only there. The west and east edges
carry pins over most of their height on M4, and the budgets below assume that the column's front end sits
against the west edge and its comparator beside the east edge. Four instances side by side therefore stand
apart by the width of one front end and one comparator. Where those sit elsewhere, the gap must still hold the
routes out of 264 M4 pins. Turned north or south on M5 at its 0.048 um pitch, they need 12.7 um of tracks, so
we ask for at least 15 um between facing edges. The north edge needs room for 131 routes on M5 and for the
clock and reset feeds, so no block may abut it either.

The M9 straps repeat every 21.6 um (a VDD and VSS pair) with an extra VDD strap 1.6 um inside the west and
east edges. An instance pitch that is a whole number of 21.6 um steps keeps the straps of all four instances on
one grid of the chip's M9 tracks.

Clocks and resets
-----------------

pix_clk runs at 1.0 GHz from the processor's pixel clock, and hclk at 400 MHz from the fabric clock. The two are
asynchronous, and the block makes no clock of its own. Every path between them goes through a synchronizer or
carries data that a synchronizer qualifies. In scan shift both clocks run at 100 MHz.

The block's own clock trees stand behind the pins. The chip must time the block with propagated clocks, and
balance its own registers against the latency below, which the models give as clock tree paths (rise, at a
sharp clock edge on the pin, underated).

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, least to most (ps)
     - TT (ps)
     - FF (ps)
   * - pix_clk
     - 243 to 326
     - 180 to 246
     - 143 to 201
   * - hclk
     - 88 to 93
     - 68 to 72
     - 57 to 60

The clock report of route-5 gives the late arrivals at the registers alone (no SRAMs or clock gates), with the
BUFx8 driver on each clock pin and the 5% derates of the block's own constraints. For pix_clk it reads 324.7 to
347.3 ps at SS (191.2 to 213.7 ps at FF), a skew of 22.7 ps within the bound of 30 ps, and for hclk 110.9 to
112.0 ps (67.1 to 68.3 ps at FF).

pix_rst_n is asynchronous and may come from any reset source. It is synchronized inside, must be held low for at
least four pix_clk rising edges, and needs no timing at the chip beyond a clean edge. hresetn is used directly as
a synchronous reset, so it must be released in step with hclk, as AHB requires. Either reset can be asserted
alone at any time. pix_rst_n clears the whole pix_clk side, including the coefficient FIFO, and withdraws a beat
that is on offer, so the comparator must drop a partial window on it. hresetn sets the registers to their reset
values and leaves the pixel side running. The interface document (Sardana-GLM interface, section Resets) states
exactly what each reset does and which cycles after its release are ignored.

Port budgets
------------

The budgets are those of the specification, and they count from the mean clock arrival at the block's registers. In
``sardana_glm_func.sdc`` and ``sardana_glm_shift.sdc`` the mean is the register nearest to it at SS, written as the
delay's reference pin, so the files read as they are in any timer that has the netlist. At the chip the block is a
model without inner pins, so the budgets must be met at the pins. The table gives them as the delays that the views
check sets on the wrapper's ports, relative to the clock edge at the input of the BUFx8 that drives the clock pin.
They add to each budget the late arrival at the reference register where that makes the check harder (an input's
-max, an output's -min) and the early arrival otherwise, with the drivers of the mode files (a BUFx4 on data pins
and a BUFx8 on the clocks).

.. list-table::
   :header-rows: 1
   :widths: 28 22 16 16 16

   * - Ports
     - Budget (specification)
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - pix_* inputs, coef_ready
     - input delay 400 ps (coef_ready 450 ps), at least 0
     - 737 (787), 291
     - 651 (701), 217
     - 601 (651), 174
   * - coef_* outputs, 5 fF
     - output delay 450 ps, at least 0
     - 159, -337
     - 233, -251
     - 276, -201
   * - AHB inputs
     - input delay 1.2 ns, at least 0
     - 1311, 97
     - 1283, 73
     - 1267, 59
   * - hrdata, hreadyout, hresp, irq, 10 fF
     - output delay 1.2 ns, at least 0
     - 1103, -111
     - 1127, -83
     - 1141, -67

Each cell gives the -max and then the -min delay in ps. For example, at SS a pixel input must settle at the west
edge no later than 737 ps after the pix_clk edge reaches that BUFx8, and must not change before 291 ps after it.
Scan ports take 40% of their clock's period both ways, and scan_en 40% of the pix_clk period.

The models lack the block's common-path credit between the reference register and the register of a port, so timed
through a model a functional output reads up to 14.7 ps less slack at SS than in the block's own timing (8.0 ps at
FF, both on coef_data), and an AHB output up to 10.4 ps (6.5 ps at FF). A scan output in the functional mode reads
up to 27.6 ps less at SS (15.4 ps at FF, both on scan_out[6]).
pix_rst_n's bound of one pix_clk period ignores clock latency inside the block, which a model can't express, so its
model arc is no timing requirement.

Scan
----

There are 16 chains. Chains 0 to 14 hold the 22,087 pix_clk flip-flops, 1,472 or 1,473 each, and chain 15 holds
the 201 hclk flip-flops. scan_en high selects shift, and it must be low in operation. Each chain is shifted by its
own clock at up to 100 MHz, since there is no lockup latch between the clocks. The scan flip-flop (SDFH) has only
an inverted output, so a chain's data is inverted at every stage. The scan pins of chain i stand above that
chain on the north edge.

Power
-----

VDD and VSS are the M9 straps, fed from above by the chip's grid. The block's limit for static drop is 3% per
rail, with 3 mW taken for each SRAM. Sign-off measured 1.71% on VDD and 2.62% on VSS with ideal supplies at the
block's M9 pins (signoff-4), so that figure is the block's own share. The drop in the chip's grid down to those
pins adds to it and is the integrator's. Where the chip's limit is also 3%, the chip has at most 0.38% left above
VSS.

SRAM
----

The six fakeram7_64x256 SRAMs come from the platform as an abstract, a typical-only Liberty view and no layout.
The block's timing at SS and FF therefore uses the typical view with a 10% derate either way on the SRAM's own
arcs. Paths into and out of the SRAMs are estimates at those corners, and so is every slack and skew figure that
includes them. No port arc of the models has its worst path through an SRAM pin, which each model says in its
header. The drop assumes 3 mW per SRAM and the power figures take the SRAM's Liberty power. A real memory must
match the abstract's pins and outline, be no slower than the typical view by more than the derate, and draw no
more than 3 mW, or the block must be timed and checked again.

Registers
---------

The AHB-Lite register map, the access rules and the reset values are in the interface document (Sardana-GLM
interface, section Registers).

Views check
-----------

``make views`` ends with ``make views-check`` (``scripts/check_views.tcl``), which fails on any miss:

- The netlists, the three models and the abstract have the same 395 signal pins, bit by bit, with the same
  directions, and every bus of the models has the netlist's width.
- Every pin of the abstract is on its edge and layer of the pin plan, VDD and VSS are on M9 only, the outline is
  the final die, M1 to M7 are obstructed over the whole block, and M8 and M9 over the straps.
- The mode files source nothing and name neither the sign-off command's SDC procedures nor an absolute path, and
  each reads back at SS in a fresh session with every port slack unchanged (within 0.01 ps).
- At each corner, every port's worst setup and hold slack through the model, in a wrapper with one instance and
  the same budgets at the pins, is within 5 ps of the block's own timing with the final database and its SPEF.
  The block is timed here without its common-path credit, which the model can't carry (see Port budgets).

The bound of 5 ps is half the hold margin that the flow keeps beyond the uncertainty. The models come within
0.9 ps on the pix_clk ports and 4.0 ps on the hclk ports (views-3). The check does not compare pix_rst_n's
setup, the shift mode through a model (the models are functional), paths between the clocks, pulse width and
minimum period, the models' slew and capacitance limits, the GDS against the abstract, or the abstract's pin
spans within an edge.
