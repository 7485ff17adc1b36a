Integration notes
=================

Sardana-GLM is one hard block, sardana_glm, and the image processor carries four of them, one per imaging column.
Each instance takes its column's pixel stream on the west edge, sends coefficients to its comparator on the east
edge and is configured over AHB-Lite on the north edge. The chip places, times and powers the block from the
views below alone. The ports and registers are specified in the interface document (Sardana-GLM interface), and
the layout in the floorplan document (Sardana-GLM floorplan).

This page describes release 1.1. The outline, the pins, the scan chains and the clock report come from its final
layout, run route-6. The views, the views check and the sign-off figures come from its sign-off run (signoff-5),
which built route 6 again from a clean checkout, to the same final DEF, and passed. Its views and views check are
called views-4 below. Each later release is described by what it changes, in the sections at the end of this page.

Views
-----

``make views`` writes every view from the final database into ``build/flow/views`` and then runs the views check
(below). From a built final layout it took about a minute and a half at eight threads, beside the sign-off
command (views-4). The sizes in the table are those of views-4.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - File
     - Size (views-4)
     - Content
   * - sardana_glm.lef
     - 0.4 MB
     - The abstract, a CLASS BLOCK macro of the die's outline (261.36 x 174.96 um in route-6) with the 395
       signal pins and the VDD and VSS pins on the M9 straps. M1 to M7 are obstructed over the whole outline.
       On M8 and M9 only the block's own metal is obstructed (the straps, and on M8 the landings of the supply
       stacks), so the chip's grid can cross the block between the straps.
   * - sardana_glm_slow.lib, sardana_glm_typical.lib, sardana_glm_fast.lib
     - 1.0 MB each
     - The functional mode at SS, TT and FF, each written in a session of its own from the final database,
       its parasitics and the functional constraints without their drivers. The arcs hold the block's clock
       trees, which the model also gives as clock tree paths, so the chip must time it with propagated clocks.
       Setup and hold arcs carry the block's 5% derates. The clock-to-output arcs are underated, so the chip's
       own derates apply to them. The cell's area is the sum of its cells, not the outline.
   * - sardana_glm.v
     - 16 MB
     - The routed netlist without taps, decaps and fillers, for simulation. The six fakeram7_64x256 SRAMs are
       instances.
   * - sardana_glm_routed.v
     - 21 MB
     - The same netlist with every tap, decap and filler cell, for the chip's LVS and physical checks.
   * - sardana_glm.spef
     - 181 MB
     - The router's extraction. The kit's extraction rules hold a single RC corner, so this one file serves SS,
       TT and FF alike. Sign-off extracts again with the same rules and reads about 9 ps more setup slack at
       SS (32.4 ps in signoff-5 against 23.6 ps on this file in views-4).
   * - sardana_glm_func.sdc, sardana_glm_shift.sdc
     - 0.2 MB each
     - The two modes, standalone: every port budget is a number, and no file is sourced (see Port budgets).
   * - sardana_glm.gds
     - 170 MB
     - The block with the standard cells' layouts merged.

The GDS holds the six SRAMs as empty cells named fakeram7_64x256, because the platform has no layout for that
SRAM. The chip must replace that cell with the memory's real layout before its own DRC and LVS, and check that
the memory fits the 33.25 x 46.8 um outline and the M1 to M4 pins of the abstract that the block was built on.

Outline and pins
----------------

The block is 261.36 um wide (east-west) and 174.96 um tall, with the core of 257.04 x 170.64 um 2.16 um inside
every edge (route-6). Every signal pin is a 0.084 um stub on the die edge. No pin is on the south edge. The spans
below are the pin centres in the final DEF of route 6.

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
     - y = 17.10 to 142.28
   * - coef_valid, coef_ready, coef_data[127:0], coef_channel[1:0], coef_window[5:0], coef_last, coef_flat
     - 140
     - east
     - M4
     - y = 35.15 to 143.34
   * - AHB-Lite inputs and outputs, irq, scan_in[15], scan_out[15]
     - 96
     - north
     - M5
     - x = 25.93 to 92.94, over SRAM slices 0 and 1
   * - pix_rst_n, hresetn, scan_en
     - 3
     - north
     - M5
     - x = 124.72 to 132.01, within 6 um of the middle of the edge
   * - pix_clk, hclk
     - 2
     - north
     - M5
     - x = 129.66 and 131.68, 1 um either side of the middle (130.68)
   * - scan_in[i], scan_out[i], i = 0 to 14
     - 30
     - north
     - M5
     - x = 10.24 to 251.15, each pair above its chain
   * - VDD, VSS
     - 2
     - top
     - M9
     - 25 vertical straps of 1.6 um, 13 of VDD and 12 of VSS, y = 2.12 to 172.84

Abutment and spacing
~~~~~~~~~~~~~~~~~~~~

Only the south edge is free of pins, so a neighbour can abut the block only there. The west and east edges
carry pins over most of their height on M4, and the budgets below assume that the column's front end sits
against the west edge and its comparator beside the east edge. Four instances side by side therefore stand
apart by the width of one front end and one comparator. Where those sit elsewhere, the gap must still hold the
routes out of 264 M4 pins. Turned north or south on M5 at its 0.048 um pitch, they need 12.7 um of tracks, so
we ask for at least 15 um between facing edges. The north edge needs room for 131 routes on M5 and for the
clock and reset feeds, so no block may abut it either.

The M9 straps repeat every 21.6 um (a VDD and VSS pair), with an extra VDD strap 1.6 um inside the west edge
(centre at x = 3.76 um). The VSS straps stand at x = 7.56 + 21.6k um and the other VDD straps at
18.36 + 21.6k um, the last of them 5.40 um from the east edge of the die, at x = 255.96 um (route-6). An instance
pitch that is a whole number of 21.6 um steps keeps the straps of all four instances on one grid of the chip's M9
tracks.

Clocks and resets
-----------------

pix_clk runs at 1.0 GHz from the processor's pixel clock, and hclk at 400 MHz from the fabric clock. The two are
asynchronous, and the block makes no clock of its own. Every path between them goes through a synchronizer or
carries data that a synchronizer qualifies. In scan shift both clocks run at 100 MHz.

The block's own clock trees stand behind the pins. The chip must time the block with propagated clocks, and
balance its own registers against the latency below. The clock report of release 1.4 (run signoff-10) gives the
late arrivals at the registers alone (no SRAMs or clock gates; the unused spare flops have no clock), with the BUFx8
driver on each clock pin and the 5% derates of the block's own constraints:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS, least / mean / most (ps)
     - FF, least / mean / most (ps)
     - Skew SS / FF (ps, bound 30)
   * - pix_clk (21,315 registers)
     - 419.4 / 431.9 / 447.3
     - 243.4 / 254.9 / 267.0
     - 27.9 / 23.6
   * - hclk (206 registers)
     - 108.4 / 109.8 / 110.7
     - 65.1 / 66.0 / 66.8
     - 2.3 / 1.7

The models give the latency as clock tree paths (rise, at a sharp clock edge on the pin, underated), which also
reach the clock gates and the SRAM clock pins, so their least figures lie below the registers'. The models of
views-4 read these paths on the clock pins:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - pix_clk
     - 273 to 355
     - 200 to 267
     - 156 to 216
   * - hclk
     - 88 to 94
     - 68 to 72
     - 56 to 60

The pix_clk paths are 29 to 31 ps later at SS and 13 to 15 ps at FF than in release 1.0's models (views-3), close
to the 29 and 16 ps by which the mean register arrival moved.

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
and a BUFx8 on the clocks). The figures in the table are those of views-4. Against release 1.0 (views-3) every
pix_clk figure moved by 15 to 30 ps with the reference register's later arrival, and no hclk figure by more than
0.3 ps.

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
     - 767 (817), 316
     - 673 (723), 236
     - 619 (669), 190
   * - coef_* outputs, 5 fF
     - output delay 450 ps, at least 0
     - 134, -367
     - 214, -273
     - 260, -219
   * - AHB inputs
     - input delay 1.2 ns, at least 0
     - 1312, 97
     - 1283, 72
     - 1267, 59
   * - hrdata, hreadyout, hresp, irq, 10 fF
     - output delay 1.2 ns, at least 0
     - 1103, -112
     - 1128, -83
     - 1141, -67

Each cell gives the -max and then the -min delay in ps. For example, at SS a pixel input must settle at the west
edge no later than 767 ps after the pix_clk edge reaches that BUFx8, and must not change before 316 ps after it.
Scan ports take 40% of their clock's period both ways, and scan_en 40% of the pix_clk period.

The models lack the block's common-path credit between the reference register and the register of a port, so timed
through a model a functional output reads up to 5.5 ps less slack at SS than in the block's own timing (3.0 ps at
FF, both on coef_data, views-4), and an AHB output up to 13.1 ps (8.4 ps at FF, both on hrdata). A scan output in
the functional mode reads up to 21.8 ps less at SS (scan_out[10]) and 12.8 ps at FF (scan_out[8]).
pix_rst_n's bound of one pix_clk period ignores clock latency inside the block, which a model can't express, so its
model arc is no timing requirement.

Scan
----

There are 16 chains. Chains 0 to 14 hold the 21,315 pix_clk flip-flops, 1,421 each, and chain 15 holds the 201
hclk flip-flops (route-6), 203 from release 1.2 and 206 in release 1.4. The unused spare flops are on no chain,
and the three that release 1.4 uses are on chain 15. scan_en high
selects shift, and it must be low in operation. Each chain is shifted by its own clock at up to 100 MHz, since
there is no lockup latch between the clocks. The scan flip-flop (SDFH) has only
an inverted output, so a chain's data is inverted at every stage. The scan pins of chain i stand above that
chain on the north edge.

Power
-----

VDD and VSS are the M9 straps, fed from above by the chip's grid. The block's limit for static drop is 3% per
rail, with 3 mW taken for each SRAM. Sign-off measures the drop with ideal supplies at the block's M9 pins, so its
figure is the block's own share. The drop in the chip's grid down to those pins adds to it and is the integrator's:
where the chip's limit is also 3%, the chip has 3% less the block's figure left on each rail. Each release's
figures, and the share that they leave the chip, stand in the section on that release's changes below (releases
1.0 and 1.1 in Changes since release 1.0).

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

The bound of 5 ps is half the hold margin that the flow keeps beyond the uncertainty. On views-4 the check ended
with 20 passed and 0 failed. The netlists, the three models and the abstract have 395 ports each with none
differing, every model has the 13 buses, VDD is on 13 M9 straps and VSS on 12, no pin shape is off its edge or
layer, and both mode files read back at SS with no port slack changed. The models' largest gaps from the block
(model minus block, without the common-path credit, pix_rst_n's setup left out) are:

.. list-table::
   :header-rows: 1

   * - Ports
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - pix_clk
     - -0.72 (scan_out[3])
     - -0.81 (scan_out[0])
     - -0.36 (scan_out[1])
   * - hclk
     - -2.90 (hrdata[27])
     - -2.74 (hrdata[1])
     - -2.17 (hrdata[6])

Every one of them is a setup slack, and the model reads less. Release 1.0's models came within 0.9 and 4.0 ps
(views-3). The check does not compare pix_rst_n's setup, the shift mode through a model (the models are
functional), paths between the clocks, pulse width and minimum period, the models' slew and capacitance limits,
the GDS against the abstract, or the abstract's pin spans within an edge. The block side of the check is timed on
the router's extraction, not on sign-off's.

Changes since release 1.0
-------------------------

Release 1.1 has the same ports, function, register map, modes and port budgets as release 1.0, and the same
abstract and derates for the SRAM. Its solver is smaller (92,913 synthesized cells against 113,699), and the layout
follows it. The figures of release 1.0 are route-5's, those of release 1.1 route-6's.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - Release 1.0 (route-5)
     - Release 1.1 (route-6)
   * - Die
     - 274.32 x 183.60 um, 50,365 um2
     - 261.36 x 174.96 um, 45,728 um2
   * - Pixel input pins, west edge
     - y = 21.04 to 150.25
     - y = 17.10 to 142.28
   * - Coefficient pins, east edge
     - y = 41.20 to 156.40
     - y = 35.15 to 143.34
   * - AHB-Lite pins, north edge
     - x = 25.93 to 92.94
     - unchanged
   * - pix_clk and hclk
     - x = 136.14 and 138.16
     - x = 129.66 and 131.68
   * - pix_rst_n, hresetn, scan_en
     - x = 131.24 to 131.44
     - x = 124.72 to 132.01
   * - Scan pins of chains 0 to 14
     - x = 10.67 to 263.68
     - x = 10.24 to 251.15
   * - M9 supply straps
     - 27, with a VDD strap 1.6 um inside each of the west and east edges
     - 25, with that strap at the west edge only
   * - pix_clk mean register arrival, SS / FF
     - 337.3 / 201 ps
     - 366.7 / 216.7 ps
   * - pix_clk skew, SS / FF
     - 22.7 / 22.5 ps
     - 24.7 / 28.0 ps
   * - hclk mean register arrival, SS / FF
     - 111 / 68 ps
     - 111.5 / 67.1 ps
   * - pix_clk flip-flops per chain (chains 0 to 14)
     - 1,472 or 1,473
     - 1,421
   * - Models' pix_clk clock tree paths, SS / FF (views-3, views-4)
     - 243 to 326 / 143 to 201 ps
     - 273 to 355 / 156 to 216 ps
   * - Static drop, VDD / VSS (signoff-4, signoff-5), and the share left above VSS for a chip limit of 3%
     - 1.71% / 2.62%; 0.38%
     - 1.55% (10.9 mV) / 2.24% (15.7 mV); 0.76%

The pins stay on the same edges and layers, and each group keeps its rule (the pixel and coefficient pins spread
over their edge, the clocks and resets at the middle of the north edge, each scan pair above its chain), so every
span moved with the outline except the AHB-Lite pins over the unchanged SRAM columns. The order of the pins within
an edge was not compared between the two releases. The chip's routes to the block must be redone for the new pin
positions, and the chip must balance its own registers against the later pix_clk arrival. The mode files keep the
specification's budgets against the mean register arrival, so the figures at the pins in Port budgets move with
that arrival.

The six SRAMs now take their clock from their bank's clock gate, so they see no clock edge while the block is
idle. On a build of release 1.0's netlist with only that change (record idle-power-2) the standard-cell idle power
fell from 10.76% to 8.95% of full load at TT, and the SRAMs' idle figure from 16.9 to 0.8 mW in the abstract's
Liberty view. On route 6 itself sign-off put the power at TT on the workload at 42.8 mW (signoff-5), of which 24.5 mW
is the SRAMs' share from that view, against 54.6 mW with 35.0 mW of SRAM in release 1.0 (signoff-4).

Changes since release 1.1
-------------------------

Release 1.2 adds IRQ_STATUS and IRQ_ENABLE bit 4, FLAT, which is set when FLAT_WINDOWS changes, as bits 0 to 3
follow their counters (Sardana-GLM interface, Interrupts). Software that enables it gets irq for flat windows;
software written for release 1.1 never writes the bit and sees no change. The ID register reads the same in both
releases. The change is an ECO on release 1.1's routed layout (run record ECO flat interrupt 1), so the outline,
the pins with their shapes and order, the SRAMs, the power grid, the placement of every other cell and the clock
tree stay as they were. The integrator's changes are these:

- The register map: bit 4 of IRQ_ENABLE (0x00C) and IRQ_STATUS (0x010).
- Scan chain 15 holds 203 hclk flip-flops instead of 201. The two new flip-flops stand in the middle of the
  chain, after pivot_floor[16] and pivot_floor[24], so scan_in[15] and scan_out[15] keep their places and a test
  program must shift chain 15 two cycles longer. Chains 0 to 14 are unchanged.
- The hclk tree has 203 sinks. Its skew at the registers is 2.9 ps at SS and 2.5 ps at FF (1.7 and 1.8 in release
  1.1), and insertion 111.1 to 114.0 ps at SS.
- The views are written again from the ECO's database (views-5). Their ports, abstract and pin plan equal release
  1.1's, and the models stay within 3.5 ps of the block's own port slacks at every corner (hrdata[4], whose read
  path the ECO changed, has the largest difference at SS and TT). The GDS, netlists and SPEF replace release 1.1's.
- The static drop is release 1.1's: VDD 1.55%, VSS 2.24% (signoff-7), so a chip whose limit is also 3% has 0.76%
  left above VSS.

Changes since release 1.2
-------------------------

Release 1.3 has the function, ports, register map, modes and port budgets of release 1.2, and ID still reads
0x474C4D01. Its netlist is synthesized from RTL that now carries release 1.2's interrupt, so every cell is placed
and routed anew. Two things are new in the layout: 64 spare cell groups (960 cells, 134.37 um2) and the eight tie
pairs of ID's version byte. Both serve later fixes in metal alone (see Version pairs and Metal-only changes). The
figures of release 1.3 are those of its release run, signoff-9.

These are unchanged for the integrator:

- The outline, die 261.36 x 174.96 um with the core 257.04 x 170.64 um.
- The pins. They are now placed from a table of release 1.1's pin placement (flow/pins.tsv), so a new netlist no
  longer moves them along their edges, and every one of the 395 signal pins has release 1.1's and 1.2's layer,
  centre and size. The final DEF of signoff-9 holds the 395 pins of the table with none differing.
- The six SRAMs' places and orientations, and the power grid.
- The scan chains: chains 0 to 14 of 1,421 pix_clk flip-flops each and chain 15 of 203 hclk flip-flops.
- The register map.

The spare flops have CLK, D, SI and SE tied low and are on no scan chain, so they never switch and a test program
is unchanged. A chip-level timing run lists their 128 clock pins as unclocked, since their clocks are tied. The views are written again from release 1.3's final
database, and the GDS, netlists, SPEF and timing models replace release 1.2's. The netlists hold the spare cells,
named spare_<group>_<kind> (for example spare_g007_nand0), and the version pairs.

The clock latency changed with the new tree. At SS the pix_clk registers see the edge 419.4 to 447.3 ps after the
pin (353.5 to 378.3 ps in release 1.2, 65 ps later on the mean), and the hclk registers 108.2 to 110.6 ps (111.1 to
114.0 ps). A chip that balanced its own registers against release 1.2's latency must balance them again against the
table in Clocks and resets or the new timing models.

The static drop of release 1.3 is 1.46% on VDD and 2.32% (16.3 mV) on VSS (signoff-9), so a chip whose limit is
also 3% has 0.68% left above VSS, 0.08 points less than with release 1.2.

Changes since release 1.3
-------------------------

Release 1.4 changes metal alone. It adds IRQ_STATUS and IRQ_ENABLE bit 5 CONFIG_DONE, set when
STATUS.CONFIG_PENDING falls, and ID reads 0x474C4D02 (Sardana-GLM interface, Configuration done and
Identification). Firmware that waited for a configuration by polling CONFIG_PENDING can enable bit 5 instead, and
must re-read CONFIG_PENDING when it handles the bit, at least three hclk cycles after the read that saw the bit,
since a pix_clk reset can make the pair pending again.

These are unchanged for the integrator:

- The base layers: every cell of release 1.3 in the same place with the same master, orientation and status, the
  fill included, so release 1.3's base-layer masks serve. Sign-off's frozen check of release 1.4 holds them.
- The outline, the pins and their order, the ports, the port budgets, the modes and the power grid.
- The scan chains 0 to 14.
- The static drop is release 1.3's: VDD 1.46%, VSS 2.32% (signoff-10), so a chip whose limit is also 3% has 0.68%
  left above VSS.

These change:

- Chain 15 holds 206 hclk flip-flops (203 in release 1.3). The three new registers are spare flops, which keep
  their spare names in the netlists: spare_g038_dff0 (config_pending_last) after
  u_ahb_regs.u_config_sender.transfer[29], spare_g037_dff0 (irq_status[5]) after
  u_ahb_regs.u_counter_receiver.captured[44], and spare_g001_dff0 (irq_enable[5]) after
  u_ahb_regs.u_counter_receiver.captured[62]. A test program must shift chain 15 three cycles longer. Each stage
  of a chain inverts, as every other stage does, so chain 15's data comes out inverted where it came out true
  before, and the reverse.
- 17 spare cells are used: 14 gates and 3 flops of groups g001, g037 and g038 (eco/config_done/mapping.tsv and
  the record spares_used.tsv beside the final layout). 943 spares remain, in every one of the 64 groups.
- The metal and via layers from M1 to M7 hold the new and rerouted wires, so their masks are new. V7, M8, V8 and M9
  (the top of the power grid) are unchanged.
- The views are written again from release 1.4's final database, and its timing models replace release 1.3's.
  The pix_clk latency is release 1.3's to the picosecond, and hclk's moved by at most 0.4 ps with the three new
  sinks (Clocks and resets).

Changes since release 1.4
-------------------------

Release 1.5 is not signed off yet: the figures below come from its latest release run, signoff-13, which ended
SIGNOFF OPEN with one pin over the slew limit at SS (README, Status). Release 1.4 stays the release until then.

Release 1.5 has release 1.4's function, register map and ID (0x474C4D02), outline, pins and pin order, ports,
port budgets, modes, power grid straps and spare groups' rules, on new masks of every layer. Both releases read the
same ID, since the register map did not change. The integrator tells them apart by the views, which release 1.5
wrote from commit 5475317 in run signoff-13. Their SHA-256 digests in that run were 14b2de5f...0cdf691d for
sardana_glm.lef and 432fc766...d3530e92 for sardana_glm.v, and the netlists hold 719 clock ECO cells
(clock_eco_delay_N) where release 1.4's held about 3,500.

- Masks: every layer is new, the base layers included, since every cell was placed anew.
- Clock latency: the chip must balance against the new tree. The clock report of signoff-13 gives, at the registers
  alone, pix_clk 365.4 / 375.7 / 392.9 ps (least, mean, most) at SS with a skew of 27.5 ps and 212.8 / 223.6 /
  234.3 ps at FF with 21.6 ps, and hclk 109.2 / 110.3 / 111.2 ps at SS and 65.4 / 66.4 / 67.2 ps at FF. The
  pix_clk mean is 56.2 ps earlier at SS than release 1.4's 431.9 ps, and 31.3 ps at FF. The timing models of
  signoff-13's views carry the new latency.
- Scan: 16 chains as before, chains 0 to 14 of 1,421 pix_clk flip-flops each and chain 15 of 206 hclk flip-flops,
  with chain 15's three CONFIG_DONE registers now ordinary flip-flops of the register block
  (u_ahb_regs.config_pending_last, u_ahb_regs.irq_status[5], u_ahb_regs.irq_enable[5]). The order of the
  flip-flops in every chain is new; the scan pins keep their places.
- Static drop: VDD 1.64% (11.5 mV), VSS 2.46% (17.3 mV) in signoff-13, so a chip whose limit is also 3% has 0.54%
  left above VSS, 0.14 points less than with releases 1.3 and 1.4.
- Spares: 64 groups of 15 cells, 960 in all, every one unused, on the new placement by the same rules. The spare
  area is 0.750% of the standard cells, every cell lies within 18.46 um of a group and every register within
  18.19 um of a spare flop (spare check of signoff-13). The groups' places are in spares.tsv beside the final layout.
- Version pairs: bit 1 is on its tie-high and the others on their tie-low, as in release 1.4, at these places
  (lower-left corners in um, from spares.tsv of signoff-13):

.. list-table::
   :header-rows: 1
   :widths: 8 18 24 24 26

   * - Bit
     - Net in release 1.5
     - u_tie_high, x, y (um)
     - u_tie_low, x, y (um)
     - Orientation of both
   * - 0
     - tie-low
     - 52.218, 166.320
     - 52.380, 166.320
     - R0 (N)
   * - 1
     - tie-high
     - 55.566, 164.430
     - 55.728, 164.430
     - MX (FS)
   * - 2
     - tie-low
     - 56.538, 163.620
     - 56.700, 163.620
     - R0 (N)
   * - 3
     - tie-low
     - 57.078, 165.780
     - 57.240, 165.780
     - R0 (N)
   * - 4
     - tie-low
     - 56.052, 164.160
     - 56.214, 164.160
     - R0 (N)
   * - 5
     - tie-low
     - 56.916, 164.430
     - 57.078, 164.430
     - MX (FS)
   * - 6
     - tie-low
     - 54.216, 163.890
     - 54.378, 163.890
     - MX (FS)
   * - 7
     - tie-low
     - 53.568, 162.540
     - 53.730, 162.540
     - R0 (N)

Version pairs
-------------

Each bit N of ID[7:0] comes from the pair u_ahb_regs.g_version[N].u_pair, a tie-high cell u_tie_high
(TIEHIx1_ASAP7_75t_R, output H) beside a tie-low cell u_tie_low (TIELOx1_ASAP7_75t_R, output L). In the Verilog
netlists the names are escaped (``\u_ahb_regs.g_version[0].u_pair.u_tie_high``). The bit's net, which the read
multiplexer takes, is on H for a 1 and on L for a 0, and the other output has no load. Both cells are LOCKED in the
placement stage, and written FIXED in the DEF. They stand in five rows of the north strip above slice 0, between x
= 38.99 and 41.31 um. The table gives the lower-left corner of each cell, from the ``version`` lines of the record
``spares.tsv`` beside the final layout of signoff-9 (DEF units of 1/1000 um, here in um). The orientation is
odb's, with the DEF's in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 8 18 24 24 26

   * - Bit
     - Net in release 1.3
     - u_tie_high, x, y (um)
     - u_tie_low, x, y (um)
     - Orientation of both
   * - 0
     - tie-high
     - 39.906, 166.050
     - 40.068, 166.050
     - MX (FS)
   * - 1
     - tie-low
     - 40.122, 165.780
     - 40.284, 165.780
     - R0 (N)
   * - 2
     - tie-low
     - 40.230, 166.320
     - 40.392, 166.320
     - R0 (N)
   * - 3
     - tie-low
     - 38.988, 166.590
     - 39.150, 166.590
     - MX (FS)
   * - 4
     - tie-low
     - 39.312, 166.590
     - 39.474, 166.590
     - MX (FS)
   * - 5
     - tie-low
     - 40.662, 166.860
     - 40.824, 166.860
     - R0 (N)
   * - 6
     - tie-low
     - 40.986, 166.860
     - 41.148, 166.860
     - R0 (N)
   * - 7
     - tie-low
     - 40.338, 166.860
     - 40.500, 166.860
     - R0 (N)

Each cell is 0.162 um wide (three sites) and one row tall, and the two cells of a pair abut. The spare check of
signoff-9 found the eight pairs abutting in one row each, every bit's net on one output, and the byte 0x01. In
release 1.4 bit 0's net is on its tie-low and bit 1's on its tie-high, which gives 0x02, and the cells stand where
the table gives (spare check of signoff-10).

Metal-only changes
------------------

A fix in metal alone uses the spare cells that stand near the logic it changes. The places of all groups are in
``spares.tsv``, which the final stage copies next to the final layout (``build/flow/final/spares.tsv``). Its lines
are tab-separated:

.. list-table::
   :header-rows: 1

   * - Line
     - Fields
   * - ``dbu``
     - database units per um (1000)
   * - ``group``
     - group name (g000 to g063), kind (grid, dense or registers), centre x and y in um
   * - ``cell``
     - instance, master, group, x and y of the lower-left corner in database units, odb's orientation
   * - ``version``
     - instance, master, version<N>, x and y in database units, odb's orientation

Every spare input but the flops' clock pins is on one of its group's two tie nets, spare_<group>_low (driven by
the group's tielo, L) and spare_<group>_high (driven by its tiehi, H). No spare output other than the tie cells'
has a net.

.. list-table::
   :header-rows: 1

   * - Cells of a group
     - Inputs
   * - inv0, inv1 (INVx2), nand0, nand1 (NAND2x1), aoi22 (AOI22x1)
     - on the high net
   * - nor0, nor1 (NOR2x1), oai22 (OAI22x1), xor2 (XOR2x1), buf (BUFx2)
     - on the low net
   * - dff0, dff1 (SDFHx1)
     - CLK, D, SE and SI on the low net
   * - icg (ICGx2)
     - CLK, ENA and SE on the low net

To use a gate, a fix takes the inputs it needs off the tie net and onto its own nets, and gives the output a net.
An input that the new function needs at a constant can stay on its tie net, so a NAND2x1 with one input left on
the high net serves as an inverter. A fix that needs a register connects a spare flop's CLK to a clock leaf nearby
(the groups of g000 and g001 stand among the hclk registers, the others among pix_clk ones), its D and its output
QN (the scan flop has no Q), and stitches it into the chain of that clock by its SI and SE and the next flop's SI,
as release 1.4 does, so that full scan holds. That changes the chain's length and the test program. The clock gate
is not clocked. A fix that uses it connects CLK to a clock net and SE to the test enable of the other gates. The
gates and tie cells carry dont_touch in the database, which must be lifted for the edit and set again. The spare
clock gates carry it too in the final database, since the clock ECO marks every clock gate.

The cells must not move. Only the changed nets are routed again, with the fill and decap cells left in place.
Sign-off's frozen check then shows that no base layer moved. Its [frozen] table starts from the release's final
DEF, keeps base_layers, ports, pins, pin_order and outline, and has no except entry, as in
signoff/sardana_glm_config_done.toml. The spare check (``make spare-check``) reads the database. Given the fix's
record of the spares it used (``SPARES_USED``, lines ``used <instance> <function>``) and the new version byte
(``SPARE_VERSION``), it holds the used spares to being connected, loaded and in place, used flops to an hclk clock
and a scan path, and the others to release 1.3's tying.

A metal-only revision also sets a new version byte. Each bit that changes has its net moved from one cell of its
pair to the other, and the single-pin net of the unloaded output moves back to the first cell, so no cell changes.
Release 1.4 is such a revision (Changes since release 1.3). Its ECO stage moved bits 0 and 1 this way, and its
sign-off times the moved nets and runs DRC and LVS on the result. The earlier ``make version-trial`` on a copy of
release 1.3's final database did the same with the byte alone (run record Version trial 1).
