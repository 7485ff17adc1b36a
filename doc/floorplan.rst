Floorplan
=========

Sardana-GLM is laid out flat, with its six SRAMs in three slice columns between the pixel input on the west edge
and the coefficient output on the east edge. This document derives every number of the layout settings
(``flow/config.mk``) and scripts (``flow/scripts/``) from the synthesized netlist. The figures are those of route 6,
the final layout of release 1.1, and of its synthesis, so they move with the RTL. The scripts compute the outline at
run time by the same rules, and the region widths are set again from a new synthesis when a unit grows past its
grid step. Release 1.3 keeps release 1.1's outline and pins and adds spare cell groups, which are derived in Spare
groups with the figures of its release run.

Synthesized size
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells
     - 92,913, of which 21,516 are flip-flops
   * - Cell and SRAM area (Liberty)
     - 23,532 um2
   * - Cell and SRAM area (LEF outlines, used below)
     - 23,764 um2
   * - SRAM outline
     - 33.25 x 46.8 um, 6 of them

The floorplan counts LEF outlines, since the SRAM's outline (1,556 um2) is larger than its Liberty area (1,517 um2).
The standard cells have the same area in both, 14,427 um2. Release 1.0 synthesized to 113,699 cells and 26,100 um2
of outlines, and the solver changes of release 1.1 (run record "Context 1") took 2,336 um2 of logic out.

The regions are sized from the area of each unit. The production netlist is flat, so ``scripts/cell_table.py``
splits route 6's synthesized netlist into units by the names of its registers and the connections of the unnamed
cells (Sardana-GLM specification, Size by unit). Its Liberty areas are:

.. list-table::
   :header-rows: 1

   * - Unit
     - Area (um2)
     - Region
   * - Pixel input, product generator, line accumulators
     - 140 + 1,240 + 586 = 1,965
     - west
   * - Block-sum bank logic (without the SRAMs)
     - 552
     - channel
   * - Window combiner
     - 1,910
     - channel
   * - Solver, three contexts and the queue and result
     - 2,635 + 2,632 + 2,643 + 944 = 8,855
     - east
   * - Coefficient output
     - 890
     - east
   * - Registers and AHB port
     - 254
     - strips above and below slices 0 and 1

Five cells (1 um2) fall in no unit. For release 1.0 these areas came from a separate synthesis that kept the unit
boundaries, and the split of the flat netlist lay within 6% of it.

Grid
----

All positions sit on a 2.16 um grid (``FLOORPLAN_GRID``). It is 8 rows of 0.27 um, 40 sites of 0.054 um and
45 M4 tracks of 0.048 um. The core starts one grid step from the die origin (``CORE_MARGIN``), so a macro whose
corner is on the grid has its M4 pins (the first centred 0.060 um above its corner) on M4 tracks, which start at
0.012 um. There is no core ring, so one step of margin is enough.

Outline
-------

The core is sized for the starting utilization of 54% (``CORE_UTILIZATION``) at 1.5:1, long side east-west
(``CORE_ASPECT_RATIO``):

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Core area, 23,764 / 0.54
     - 44,007 um2
   * - Width, sqrt(1.5 x 44,007), to the nearest grid step
     - 256.9, so 257.04 um (119 steps)
   * - Height, 257.04 / 1.5, to the nearest grid step
     - 171.4, so 170.64 um (79 steps)
   * - Core
     - 257.04 x 170.64 um = 43,861 um2, starting utilization 54.2%, 1.506:1
   * - Die, core plus two margins
     - 261.36 x 174.96 um = 45,728 um2

The floorplan log of route 6 gives the same figures (synthesized area 23,763.8 um2). Release 1.0's netlist gave a
core of 270.00 x 179.28 um and a die of 274.32 x 183.60 um.

After the scan swap, taps, port buffers and repair the placed utilization of route 6 is 59.6% (cells, taps and
SRAMs over the core).

From release 1.3 the floorplan also counts the budget of the spare groups into the starting utilization. The
outline stays release 1.1's (see Spare groups).

The floorplan check also reports the density of each region, the standard-cell area with its centre in the
region over the region's free area, and fails one above 75% (``REGION_DENSITY_MAX_PCT``), which leaves room for
the clock tree and hold buffers. The placement of route 6 gave these densities, and every item of the check
passed on it:

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Density
   * - West of slice 0
     - 23.8
     - 33.2%
   * - Strips above and below slices 0 and 1
     - 67.1
     - 42.8%
   * - Channel before slice 2
     - 28.1
     - 49.3%
   * - Strips above and below slice 2
     - 33.2
     - 52.4%
   * - East of slice 2
     - 104.9
     - 53.3%

Macros
------

Each region is given the width that holds its units at 60% local density, the middle of the plan's 55 to 65%,
after 15% of growth: the scan swap adds 0.073 um2 to each flip-flop (SDFHx1 against DFFHQNx1), which is 1,569 um2
or 10.9% of the logic of route 6, and repair and the clock tree about 5% more. So a region is
area x 1.15 / (0.60 x 170.64 um) wide, rounded up to the grid. On route 6 the growth comes to about 16%, a point
over the 15% kept, and the rounding covers it (the west region is 7% and the channel 2% wider than the rule asks).
The widths in ``flow/config.mk`` were set on release 1.0's netlist and did not change for route 6, since the rule
gives the same grid steps on its smaller units and lower core.

.. list-table::
   :header-rows: 1

   * - Column, west to east
     - x (um)
     - Width (um)
     - Content
   * - West region (``MACRO_WEST_REGION``)
     - 2.16
     - 1,965 x 1.15 / 102.4 = 22.1, so 23.76
     - front end; slice 0's pins face it
   * - Slice 0, R0
     - 25.92
     - 33.25
     - SRAM 0 of bank 0 above SRAM 0 of bank 1, pins west
   * - Slice 1, MY
     - 59.724
     - 33.25
     - SRAM 1 of both banks, mirrored, pins east
   * - Channel (``MACRO_CHANNEL``)
     - 92.974
     - 2,462 x 1.15 / 102.4 = 27.7, so 28.08
     - bank logic and combiner; slices 1 and 2 face it
   * - Slice 2, R0
     - 121.068
     - 33.25
     - SRAM 2 of both banks, pins west
   * - East region
     - 154.318
     - 104.88 (the rest)
     - solver and coefficient FIFO

Slice 1 stands back to back with slice 0, 0.54 um (``MACRO_BACK_GAP``, ten sites) east of it. The SRAM's obstructions
on M1 to M4 reach its edges, and two macros that abutted broke the spacing rules on each of those layers in the first
detailed route. Both slice 1 and slice 2 start on the next whole site, since 33.25 um is no whole number of sites. The
east region and the strips above and below slice 2 (outside the keep-out and one grid step clear of the core's edge)
hold 17,897 + 2,250 = 20,148 um2 for the 11,207 um2 of the grown solver and output, 56%. On release 1.0's netlist this
was 58%, with the east region 117.84 um wide.

Vertically the corners of the two SRAMs of a slice stand 47.52 um apart (46.8 rounded up to the grid), so both are on
the grid, with 0.72 um between them. The pair, 94.32 um tall, is centred to the grid: bank 1 at y = 41.04 um and
bank 0 at y = 88.56 um, which leaves strips of 38.88 um below and 37.44 um above for the registers near the north pins.

The rows are cut 2.16 um (one grid step, ``MACRO_ROWS_HALO_X`` and ``_Y``) around each SRAM. That keep-out lets
the M4 pin stubs leave the macro edge before they meet a cell. The hold buffers that the SRAM inputs need go
outside it.

Pins
----

Pins on the west and east edges are on M4, those on the north edge on M5 (``IO_PLACER_H``, ``IO_PLACER_V``).
The table below gives the rules by which release 1.1's final layout placed them. From release 1.3 the floorplan
places every pin from a table of that placement, ``flow/pins.tsv`` (``PIN_TABLE``), with each pin's layer, centre
and size. ``scripts/pin_table.py`` generated it from release 1.1's final DEF. The pin placer had placed the pins by
the netlist's connections, and release 1.3's netlist moved 355 of the 395 signal pins along their edges that way.
With the table, a new netlist keeps the pins of releases 1.1 and 1.2, and the floorplan stops when the table and
the design's ports differ in number.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - Pixel input (124 pins)
     - west
     - whole edge
   * - Coefficient output (140 pins)
     - east
     - whole edge
   * - AHB-Lite and irq (94 pins), scan_in[15] and scan_out[15]
     - north
     - over slices 0 and 1, x = 25.92 to 92.97 um
   * - pix_clk, hclk
     - north
     - 1 um either side of the middle, x = 130.68 um
   * - pix_rst_n, hresetn, scan_en
     - north
     - within 6 um of the middle
   * - scan_in[i], scan_out[i], i = 0 to 14
     - north
     - above chain i, at x = 2.16 + 257.04 (i + 0.5) / 15 um, 1 um apart

Taps
----

TAPCELL_ASAP7_75t_L stands in every row at a 25 um step (``TAP_DISTANCE``), the platform's value, which keeps
each cell within the 30 um that sign-off allows along both of its wells.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - follow-pin rails
     - 0.018
     - 0.54
   * - M9
     - vertical straps over the core, block pins
     - 1.6
     - 21.6, and a VDD strap 1.6 um inside the west edge (and the east edge, where the pattern leaves room)
   * - M8
     - horizontal straps over each SRAM
     - 1.6
     - 23.4
   * - V2 to V8
     - stacks from M9 to the rails and to the SRAMs' M4 rails, M8 to M9
     - cut pitch 0.114
     -

The M9 pitch (``PDN_STRAP_PITCH``) is 10 grid steps. It puts at least one strap of each net over every 33.25 um
SRAM. For the drop we take 2 uA per um2 of core (about 100 mW in all, an assumption until the workload's power
is known). A VDD rail then carries 0.57 uA per um and is fed every 21.6 um, so it drops
0.57 uA x 28 ohm/um x 21.6^2 / 8 = 0.9 mV (M1 and M2 in parallel, 70 and 46 ohm/um), and its stack of seven
cuts at about 17 ohm each adds 12 uA x 120 ohm = 1.5 mV. An SRAM at 3 mW draws 4.3 mA through 60 to 120 stacks of
several cuts, about 3 mV. Both stay far under the 3% (21 mV at 0.7 V) of the limit. Sign-off measures the drop,
and on route 6 it read more than this estimate (see below), with 42.8 mW for the whole block at TT (signoff-5).

The pattern starts with a VSS strap 5.4 um inside the core's west edge, so its nearest VDD strap stands 16.2 um in.
The front end at the west edge switches on every beat, and its rails, fed from one side over that length, dropped
22.6 mV (3.2%) at the first sign-off, against 5 mV at the strap itself. A VDD strap 1.6 um inside each edge
(``PDN_EDGE_STRAP_INSET``) feeds those rails from both sides. On release 1.0's core (12.5 pitches) the pattern also
ended with a VSS strap 5.4 um inside the east edge, and both edge straps stood. Route 6's core of 257.04 um is 11.9
pitches, so the pattern ends with a VDD strap 3.24 um inside the east edge. The edge strap would stand 0.04 um from it,
and the final DEF of route 6 has none there: it holds 25 straps, 13 of VDD and 12 of VSS. The east edge is then fed
by that VDD strap and by a VSS strap 14.04 um inside it. Sign-off of route 6 (signoff-5) read a worst static drop
of 1.55% (10.9 mV) on VDD, at a clock leaf buffer near (51.3, 23.5) um, and 2.24% (15.7 mV) on VSS, at a clock
buffer near (23.2, 97.7) um in the west region, both within the 3% limit. Release 1.0 read 1.71% and 2.62%
(signoff-4).

The M8 straps stand only over the SRAMs (``PDN_SRAM_STRAP_PITCH``, two pairs per macro). Over the rows,
pdngen drops no stack from M9 to a rail that passes through an M8 strap, so every rail near one stays open and
the grid fails (PDN-0179). Over the SRAMs the M8 straps join the M9 straps that cross each macro, and pdngen
trims each to the stretch between the M9 straps of its own net.

The cut pitch of 0.114 um keeps the stacks' V6 cuts apart as the spacing rule asks, and their V8 cuts as the
GDS check asks. The stacks down to the SRAMs' M4 rails keep to four cuts across the strap
(``PDN_SRAM_STACK_COLUMNS``), since a landing as wide as the strap breaks M7's largest width of 0.64 um. Each stack from M9 to a rail holds at most two cuts across the strap (``PDN_STACK_COLUMNS``). A
stack as wide as the strap, at every rail 0.27 um apart, closes every vertical track of M3 to M7 under the strap,
15% of the die's width, and global routing overflowed along those columns over the solver. Two cuts of a stack
in parallel give about 60 ohm from M9 to the rail, half the single-cut figure used in the drop estimate above.

Routing layers
--------------

Signals route on M2 to M7 (``MIN_ROUTING_LAYER``, ``MAX_ROUTING_LAYER``). M1 carries only the rails and the cells'
own pins, and M8 and M9 only the supply.

Scan
----

Every plain flip-flop becomes the SDFH of its size and Vt after the floorplan. After the first global placement
the flip-flops are stitched by place into 16 chains, with no lockup latches:

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Order
   * - 0 to 14
     - pix_clk
     - 21,315 in all, 1,421 each (route 6)
     - 15 strips of equal count from west to east; each runs down its west half and up its east half
   * - 15
     - hclk
     - 201
     - the same order over the hclk flip-flops

A chain never ends on a flip-flop that takes data from the other clock or from pix_rst_n, which covers every
synchronizer's first stage; such a flip-flop is moved one place up its chain.

Once the clock tree stands, each chain is ordered again over the same flip-flops (``flow/scripts/scan_reorder.tcl``).
It runs through them one clock leaf at a time: among the leaves whose arrival at the fast corner lies within 4 ps
(``SCAN_REORDER_TOLERANCE``) of the latest one left, the nearest comes next, and its flip-flops follow by nearest
neighbour. A shift link at the fast corner has about 27 ps of clock-to-output against 3 ps of hold time, 8 ps of
uncertainty and the 10 ps margin, so it meets hold while its capture clock comes no more than about 6 ps after its
launch clock. On release 1.0's placement the chains took 10,347 hold buffers ordered by place alone, and 2,159
ordered by leaf (record cts-5). The rule for the chain's last flip-flop is applied again after the new order. The
clock ECO orders the chains once more on the balanced leaves (see Clock ECO after routing).

Placement
---------

Global placement aims at the same 60% density (``PLACE_DENSITY``) with seed 1 (``PLACE_SEED``) and 8 threads
(``NUM_CORES``), so runs repeat.

Solver regions
~~~~~~~~~~~~~~

Left to itself, the placer laid the three solver contexts over one another: in release 1.0 context 1 stood in two
separate areas (centre and south) and context 2 across the north half, so that each context's wires and its gated
clock branch covered most of the east half. The first global placement therefore holds each context, and the
coefficient output, in a region of its own (``flow/scripts/solver_regions.tcl``), in the order of the data flow.
The combiner in the channel sends every window over slice 2 to all three contexts, the contexts stand in bands
from north to south, each band reaches from slice 2 to the solver's own logic (the window queue and the result
register of ``u_solver``, and since release 1.1 the shared reciprocal unit), and the coefficient FIFO stands
against the east edge in front of its pins.

Synthesis names only registers, clock gates and macros, so the script finds each unit's registers by name
(``u_solver.g_context[c].u_context``, ``u_coef_out``) and adds every unnamed cell whose outputs reach, through
other unnamed cells, only registers, macros and ports of that unit. A cell that reaches two units joins neither;
these include the read multiplexers in front of the result register, which synthesis merged across the three
contexts. The solver's own logic has no region either.

The boxes are computed at run time from the cell areas after the scan swap and from the core's outline, so they
follow a new netlist. For route 6 (its ``place.log`` and ``solver_regions.txt``):

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
     - Value
   * - Cell area
     - contexts 0, 1, 2; output; solver's own logic
     - 2,904, 2,905, 2,918; 1,056; 981 um2
   * - Free edge
     - one grid step inside the core on the north, east and south edges, for the port buffers
       (``SOLVER_REGION_GAP``)
     - 2.16 um
   * - Output column
     - its area at 62% density (``SOLVER_REGION_DENSITY``) over the core height less both free edges, rounded
       up to the grid
     - 1,056 / (0.62 x 166.32) = 10.2, so 10.80 um, x = 246.24 to 257.04
   * - Solver's own column, west of it, without a region
     - the same rule for the solver's own logic
     - 981 / (0.62 x 166.32) = 9.5, so 10.80 um, x = 235.44 to 246.24
   * - Context area
     - east of slice 2 from one free grid step past its keep-out (x = 159.84), and over the strips above and
       below slice 2 from its west edge (x = 121.068), up to x = 235.44
     - 75.60 x 98.64 + 114.37 x 67.68 = 15,198 um2 (y = 137.52 to 170.64 and 4.32 to 38.88 for the strips)
   * - Context density
     - all three contexts' area over the context area; the script stops if it exceeds 62%
     - 8,727 / 15,198 = 57.4%
   * - Bands, north to south
     - each context takes the share of the context area that its cell area gives, with band edges on rows
     - context 0 above y = 120.69 (with the strip over slice 2), context 1 from 53.73 to 120.69, context 2
       below 53.73 (with the strip under slice 2), each about 5,066 um2

At 57.4%, and about 5% more after repair, the contexts stay within the plan's 55 to 65% of local density. On
release 1.0's netlist the contexts held 11,530 um2 in 19,587 um2 (58.9%), and the solver's own logic, 452 um2
before the shared reciprocal joined it, took a column of 4.32 um. When
the netlist grows, or the core shrinks, past the point where the contexts would need more than 62%, the script
stops with both areas rather than overfill the bands.

The regions hold for the first global placement only. Every cell outside a region is kept out of its boxes, by
the detailed placer as well, and while the regions stood through the whole stage the merged read multiplexers
were pushed into the channels beside the bands, so that placement missed setup by 174 ps. The regions are
therefore removed once the first global placement has put the units in their bands. The incremental placement
after scan stitching, the repair and the later stages then move the free cells beside their loads, and every
context stays in one piece near its band. The boxes are written to ``solver_regions.txt`` in the placement's
folder, and ``scripts/layout_picture.py --regions`` draws them over the placement picture. Record place-5 has
the figures on release 1.0's netlist, where each context stayed in one piece near its band. Route 6's placement met
pix_clk with 15.5 ps to spare on placement wires. Its picture was not drawn, so the contexts' final places on the
new netlist are not checked here.

Spare groups
------------

Release 1.3 carries spare cells for fixes in metal alone. A placement step (``flow/scripts/spares.tcl``), run after
the first global placement and the scan stitch, inserts them in groups of 15 cells, puts each group on the nearest
free sites to its target in two rows, and locks it. The incremental placement that follows places the design's
cells around the groups. The eight version pairs of ID are placed in the same step, each pair side by side where
placement had put the cell that carries its bit.

Contents
~~~~~~~~

The group holds the cells that release 1.2's ECO used and those that a fix to a register or a counter needs. That
ECO's 34 logic cells were XOR2, OR4, OR5, AO and OA complex gates, NAND2 and INV (run record ECO flat interrupt 1).
A register or counter fix also needs flops, a clock gate, an XOR for each bit of an increment, and AOI, OAI, NAND
and NOR gates, from which wider gates such as the ECO's OR4 and OR5 are built. Every cell is RVT, the Vt of most of
the design's cells (68.5% in the final layout of signoff-9).

.. list-table::
   :header-rows: 1

   * - Cells (kind)
     - Master
     - Area (um2)
   * - inv0, inv1
     - INVx2_ASAP7_75t_R
     - 2 x 0.058
   * - nand0, nand1
     - NAND2x1_ASAP7_75t_R
     - 2 x 0.087
   * - nor0, nor1
     - NOR2x1_ASAP7_75t_R
     - 2 x 0.087
   * - aoi22, oai22
     - AOI22x1_ASAP7_75t_R, OAI22x1_ASAP7_75t_R
     - 2 x 0.146
   * - xor2
     - XOR2x1_ASAP7_75t_R
     - 0.175
   * - buf
     - BUFx2_ASAP7_75t_R
     - 0.073
   * - dff0, dff1
     - SDFHx1_ASAP7_75t_R, the design's scan flop
     - 2 x 0.365
   * - icg
     - ICGx2_ASAP7_75t_R
     - 0.277
   * - tiehi, tielo
     - TIEHIx1_ASAP7_75t_R, TIELOx1_ASAP7_75t_R
     - 2 x 0.044
   * - Group
     - 15 cells
     - 2.10

The lower row (``SPARE_ROW_BOTTOM``) holds the two flops, the tie-low, the inverters and one NAND2 (3.618 um), and
the upper row (``SPARE_ROW_TOP``) the clock gate, the tie-high and the other gates (4.158 um). Every input is on the
group's tie-low or tie-high net, the flops' clock pins included, and no output other than the tie cells' is
connected. The flow's own constraint check lists the 128 spare clock pins apart, since the timer counts a register
with a tied clock as unclocked; the sign-off command's constrained check passes with them. They are on no scan
chain. Gates and tie cells carry dont_touch. The flops and the clock gate are only locked, since a dont_touch flop stops the clock tree builder.
The clock ECO later marks every clock gate dont_touch, the spare ones included, so in the final database the spare
clock gates carry it too.

Places
~~~~~~

Targets are taken in this order:

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Kind
     - Rule
     - Signoff-9
   * - registers
     - two groups for the register block, at the centres of the west and east halves of its registers
     - 2 (g000, g001)
   * - grid
     - a triangular grid of ``SPARE_PITCH`` = 31 um over the core, lines 31 x sqrt(3) / 2 = 26.85 um apart and
       alternate lines shifted by half a pitch. Points in an SRAM or its 2.16 um halo are left out.
     - 43
   * - grid (added)
     - the core's rows are sampled on a 2 um step (``SPARE_SAMPLE_STEP``), and wherever a sample lies beyond
       ``SPARE_COVER_RADIUS`` = 18 um from every group so far, a group is added at the nearby sample that covers most
       of the samples left
     - 11
   * - dense
     - every register counts to its nearest group, and a group with more than ``SPARE_DENSE_RATIO`` = 1.6 times the
       mean count gets a second group at the centre of its registers, the largest counts first
     - 8

A triangular grid of pitch p leaves no point farther than p / sqrt(3) from one of its points, 17.9 um at 31 um. The
grid loses its points in the SRAMs and their halos, and it ends short of the core's edges, so the added groups fill
those holes. In signoff-9 they stand at the west and east edges, in two corners, in the channel between slices 1
and 2 and just east of slice 2. The radius of 18 um is the grid's 17.9 um rounded up, so the added groups go only
where the grid leaves a gap. Two flops in a group serve few registers where registers crowd, which is why the dense
groups follow the register count.

Budget
~~~~~~

At most ``SPARE_MAX_GROUPS`` = 64 groups stand in the layout. The step stops with an error when the registers, grid
and added groups alone need more, and it adds dense groups only while the count is below 64. In signoff-9 it used
the whole budget, and its record does not say whether more places were dense enough for a group.

The floorplan counts the whole budget, 64 x 2.10 = 134.4 um2, into the starting utilization, so the outline does not
depend on how many groups the placement takes:

.. list-table::
   :header-rows: 1

   * - Step
     - Value
   * - Core area, (23,763.8 + 134.4) / 0.54
     - 44,256 um2
   * - Width, sqrt(1.5 x 44,256), to the nearest grid step
     - 257.7, so 257.04 um (119 steps)
   * - Height, 257.04 / 1.5, to the nearest grid step
     - 171.4, so 170.64 um (79 steps)
   * - Starting utilization, (23,763.8 + 134.4) / 43,861.3
     - 54.49%, which rounds to 54%

23,763.8 um2 is the LEF area of release 1.3's synthesized netlist (92,931 cells) in the floorplan log of signoff-9,
the same to 0.1 um2 as release 1.1's. Release 1.1's outline therefore stays, die 261.36 x 174.96 um and core 257.04
x 170.64 um, and so do the SRAM places and the power grid. The pins come from the table (see Pins). The width would
grow by one grid step once the area with the budget passed 23,985 um2, about 87 um2 more.

Spare check
~~~~~~~~~~~

``make spare-check`` (``scripts/check_spares.py``) reads a table of the final database that
``scripts/spare_state.tcl`` writes (every instance with its placement status and dont_touch, every signal net and
pin), the LEF and Liberty files of the flow and the placement step's record ``spares.tsv``, which the final stage
copies beside the final layout. It holds every spare and version cell to its recorded master, place and
orientation and to the status LOCKED, the unused gates and tie cells to dont_touch and the unused flops to none,
every unused spare input to its group's tie nets and every unused output but the tie cells' to no load, and
measures how far the cells and registers stand from the groups that still have an unused cell. An ECO's record of
the spares it used (``SPARES_USED``) makes the check hold those to being connected and loaded, and used flops to an
hclk clock and a scan path. Run records "Spare check on bad inputs" and "Spare check bad input 2" show it failing
on bad copies of a release 1.3 layout. Before release 1.4 the check read the DEF, which carries no dont_touch and
writes LOCKED and FIRM alike as FIXED. In signoff-9 every item passed:

.. list-table::
   :header-rows: 1

   * - Item
     - Bound
     - Signoff-9
   * - Groups and cells
     - 15 cells a group
     - 64 groups, 960 cells, 16 version cells, all at their recorded places (FIXED in the DEF)
   * - Spare area
     - 2% of the standard cells
     - 134.37 um2 of 18,404.41 um2, 0.730%
   * - Tie nets
     - driven by the group's own tie cell, reaching only its spares
     - 128 nets
   * - Spare flops
     - CLK, D, SE and SI on the low net, no load
     - 128
   * - Reach from any cell to a group centre
     - 20 um
     - worst 18.60 um over 114,669 cells, a coefficient output cell at (259.01, 46.30) um
   * - Reach from any register to a spare flop
     - 30 um
     - worst 18.24 um over 21,518 registers, u_coef_out.coef_data[16]
   * - Register block to its own groups
     - none
     - worst 78.24 um, then 73.27 um and 37.16 um
   * - Version pairs and byte
     - pairs abutting, each bit on one output, byte 0x01
     - 8 pairs, 0x01

The cell reach exceeds the grid's 17.9 um by 0.7 um. The step judges coverage at samples 2 um apart and from the
groups' target points, while a group stands on the nearest free sites, up to ``SPARE_SEARCH_REACH`` (12 um) from
its point, and the check measures to the centre of the group. The worst
cell stands against the east edge beside the coefficient pins. The register block's worst cell is its counters'
clock gate (u_ahb_regs.u_counters.u_counter_gate.u_icg), which stands with the other group gates under the pix_clk
pin in the middle of the north edge (see Clock tree), 73.27 um from g001, and a repair inverter (remap17216) east
of slice 1, 78.24 um away. The block's next cell is 37.16 um away, because its logic spreads along the north strip
over slices 0 and 1. At placement the spare cells took 0.31% of the
core, and they raised each region's density by 0.3 to 0.5 points.

Clock tree
----------

The trees are built on the placed design with the slow and fast corners loaded together: the ASAP7 SS and FF
libraries of the three Vt (``FAST_LIB_FILES`` beside ``SLOW_LIB_FILES``), with the SRAM's single view in both. Its
own arcs keep the 10% derate of the constraints. In route 6 pix_clk has 21,315 register sinks and hclk 201.

Before the tree, the clock gates of the big groups are moved under the pix_clk pin, so that the tree above them is
short and a group that stops takes its whole branch with it. A gate counts as a group's when it stands on pix_clk
itself and drives at least 96 pins (``CTS_ROOT_GATE_MIN_SINKS``). In route 6 that takes all 31 gates on pix_clk: the
front end, the three gates of the line accumulators, the banks (588 registers and the six SRAMs), the combiner, the
solver, the coefficient output (the FIFO entries' gates have 138 registers each) and the counters (96). The 234 word
gates of the solver's register sets stand below their context's gate with 32 registers each, so they are not moved and
stay where placement put them, in their context's branch. The counters' gate stood where placement put it in route 3,
one level above its registers, and the builder balanced its clock pin like a register's, so that its group came a gate
delay and a leaf later than the rest (30 ps). The gates stand in 8 columns (``CTS_ROOT_GATE_COLUMNS``) one grid step
apart, in rows 0.54 um apart from 1.08 um below the core's top edge, and are fixed once they are legal.

A gate at the root sees the edge about 260 ps before the registers do (``PLACE_ROOT_GATE_AHEAD``), so its enable
has that much less of the cycle. Most enables also carry the synchronous reset, whose buffer tree reaches every
register of pix_clk. On ideal clocks placement built that tree for a full cycle, and in release 1.3's first tree
the enables of the output stage, the solver and its contexts missed by up to 71 ps, all through the reset term
(run record Clock gates 1). Placement therefore times the root gates' clock pins that much early
(set_clock_latency on their pins, before the tree only), and its repair buffers the reset for them.

Their test enables are moved to a BUFx8 of their own behind the scan_en port buffer (``CTS_GATE_ENABLE_BUFFER``).
The flow constraints count the scan_en budget of 400 ps from the mean register arrival, about 410 ps, while the
gates see the edge at 110 to 200 ps. The shared scan_en tree, about 300 ps deep, missed their setup by up to
117 ps in the first tree.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Clock wire estimate (``CTS_WIRE_LAYER``)
     - M5
     - 19 ohm/um, where the platform's default is 51 ohm/um, and the trunks route on M4 to M7
   * - Root and tree cells (``CTS_ROOT_BUFFER``, ``CTS_BUFFERS``)
     - BUFx12; BUFx8, BUFx12, all LVT
     - LVT for clock buffers, as the plan asks. With BUFx4 allowed too the tree had 10 to 13 levels and reached the
       registers at 387 to 414 ps on placement estimates; without it 8 to 10 levels and 333 to 348 ps, with fewer
       buffers (run record Clock gates 1)
   * - Skew (``CTS_MAX_SKEW``)
     - 30 ps
     - sign-off holds the registers on port paths within 5% of the period of their mean at ASAP7 (50 ps on pix_clk,
       signoff-5), and they stand in every region, so the whole tree is kept inside 30 ps
   * - Slew at the registers (``CTS_MAX_SLEW``)
     - 60 ps, also a hard limit at the sinks
     - sign-off's limit at the typical corner, held here at the slower SS corner. Taken only as the builder's aim,
       it let a routed leaf of the combiner reach 62.1 ps (record route-6)
   * - Hold margin (``HOLD_SLACK_MARGIN``)
     - 10 ps, beyond the 8 ps of uncertainty
     - a top's flat timing has read hold inside an ASAP7 block up to 6 ps worse than the block alone, and 4 ps
       are kept for the parasitics that change after global route

The SRAMs are clocked by their bank's gate (``u_block_bank.u_gate``), which stops them with the bank's registers
while the block is idle (record idle-power-2). Their clock pins are taken off that gate's output before the tree,
since the builder would give the macros a tree of their own, and hung below it afterwards, 60 ps
(``CTS_SRAM_CLOCK_LEAD``) ahead of the mean arrival at the 324 to 384 registers that launch into each SRAM's
inputs. At the fast corner the data reached an SRAM input about 53 ps after a common edge at placement (release
1.0), against
50 ps of hold, 8 ps of uncertainty and the 10 ps margin, so any lead above 15 ps there meets hold. The lead takes
that much setup from the address and write-data paths and gives it to the read path, which placement showed to be
the longer one. Each SRAM gets two buffers of its own: a tap buffer beside the driver of its tap, which drives the
long wire, and a BUFx8 beside the clock pin, which drives the pin (``CTS_SRAM_CLOCK_BUFFER``). In route 3 only the
buffer beside the pin stood there, and four wires of about 100 um on one tap made the ungated registers below it the
latest of the tree (400 ps against 356). In route 4 only a buffer beside the tap stood there, and two of them on
one short row beside an SRAM dropped VSS by 3.28% in that spot, so tap buffers that share a driver are set four
rows apart. Beside a driver in the top rows legalization still puts two of them in one row.

The bank gate stands with the other group gates at the north edge, up to 200 um from an SRAM, and only the first
few taps of its branch arrive ahead of the target. A BUFx4 there left the farthest SRAM about 45 ps late, and
repeaters along the wire only added their own delay, so the tap and the tap buffer are picked per SRAM. Each SRAM
is first hung on the tap nearest its pin, which gives the delay from tap to pin. Its candidates are the six taps
(``CTS_SRAM_TAP_TRIALS``) ahead of the target whose arrival plus that delay comes nearest the target, and each
candidate is tried with every buffer size from ``CTS_SRAM_TAP_BUFFER`` (BUFx4) up ``CTS_BUFFERS``. The pair with
the best score is kept: the distance from the target, doubled when late because the clock ECO can delay an SRAM
clock but not advance it, plus 3 ps for each size step. Two rounds go over the six SRAMs, each trying its
candidates while the others keep their choices. In route 6 the bank gate's branch had 26 taps, three of them
ahead of the target for every SRAM, and the SRAMs took two BUFx12, two BUFx8 and two BUFx4, from 13.1 ps early to
20.2 ps late on placement estimates (``cts.log``).

The clock report accepts a lead within 20 ps of the target at the slow corner (``CTS_SRAM_LEAD_TOLERANCE``, a third
of the lead) and any positive lead at the fast one.

After the tree the constraints are read again with ``clock_tree_built`` set, so that the port budgets count from
the registers' mean arrival. The tree's nets are then kept out of repair (set_dont_touch), and the tree's repair
step of the repair plan below runs before detailed placement.

Repair plan
~~~~~~~~~~~

Every setup repair works on the failing endpoints alone and aims at one setup margin, ``SETUP_MARGIN``. Sign-off
must leave at least 25 ps of setup slack at SS, for later metal ECOs and for the difference between the flow's
extraction and sign-off's. On three layouts sign-off read the worst pix_clk path 6.8 to 12.2 ps better than the
flow's last extraction did (release 1.3's first build, +21.1 against +32.1 ps, and two trial layouts of this
release, run record Repair plan 1). The margin is the floor less the smallest of these gaps, rounded up to 20 ps,
and it covers the clock ECO too, whose changes are timed on that extraction. Uncertainty and OCV are already in
every slack and are not counted again. Both release runs of release 1.5 (signoff-12 and signoff-13) read a gap
of only 3.1 ps (+20.1 ps in the flow, +23.2 ps at sign-off), so a margin of 20 ps does not hold the floor, and a
margin of at least 22 ps is needed. The recovery holds no margin under the slew limit either: signoff-13's
extraction put one pin 3.1 ps over a limit that the flow's extraction read it under.

.. list-table::
   :header-rows: 1

   * - Step
     - May change
     - Endpoints
   * - Placement (``place``)
     - electrical repair: buffers and sizes; setup: sizes, Vt and buffers on failing paths
     - those under the margin on ideal clocks, root gates clocked early
   * - Clock tree (``cts``)
     - the same, with the clock nets kept out; hold buffers to the hold margin of 10 ps
     - those under the margin on the built tree
   * - Global route (``grt``)
     - the same, then hold
     - those under the margin on the global route's parasitics
   * - After routing (``eco``)
     - power recovery: Vt one step slower (SLVT to LVT, LVT to RVT) where slack stays above the margin; then hold
       buffers and their delay cells
     - every cell but the clock, spare, version and dont_touch cells

Each step writes the cells that it changed by kind (Vt swap, resize, buffer, other new cells, removed) to its
``repairs.txt`` or ``figures.txt``. Setup repair on the failing paths alone is a layout-tool option (tools/). On
placement estimates after the tree it changed a few tens of cells and left the fused units' multiplier paths about
40 ps short, which the global route's step then closed with some 650 cells. Sizing the whole design there instead,
as release 1.3 did, changed 22,000 to 29,000 cells for the same paths (run record Repair plan 1).

The power recovery runs after the clock ECO, on extracted parasitics with the clock final, because a Vt swap keeps
the cell's footprint and pins: nothing moves or routes again, and the slack that it spends is the slack that
sign-off will read. At global route it cost 12 ps of setup in detailed routing, as many paths then stood at the
margin. The layout tool's own power recovery changed no cell here, so the step is a script of plain timing and
database commands (flow/scripts/power_recovery.tcl). Its rounds take the cells whose slack is above 150, 80, 50
and 35 ps (``POWER_RECOVERY_THRESHOLDS``) in turn one Vt slower, time them again, and take back every swap on a path
that then lies under the margin, and those whose input load slowed a driver under it.

Global route
~~~~~~~~~~~~

Signals route on M2 to M7, and the clock nets above the leaves on M4 to M7 (``GRT_CLOCK_LAYERS``), near the M5 that
their estimate assumed. The router's capacity is cut by 0.15 on M2 and M3, by 0.1 on M5 and M7 and by 0.05 on M4
and M6 (``GRT_LAYER_ADJUSTMENTS``). Deeper cuts on the lowest layers, 0.5 and 0.4 and then 0.3 on M2 and M3,
overflowed by 4,796 and 1,054 tracks, although the router found free tracks under the cut on every one of those
edges. With the stacks of the power grid cut to two cuts the route overflowed on only two grid cells, on M4 and M6
beside a strap, and the lighter cut on those layers leaves none. Setup and hold are then repaired on the global
route's parasitics at both corners as the repair plan says, and the repaired nets are routed again.

Detailed route
~~~~~~~~~~~~~~

The router then works on the same layers, antennas are checked, and the gaps of every row are filled with the
decap and filler cells of the three Vts (``FILL_CELLS``), since a gap takes the implant of its neighbours. The GDS
is the routed DEF with the cells' layouts merged by KLayout (``scripts/gds_merge.py``); the SRAM has no layout in
the platform and stays an empty cell (``GDS_ALLOW_EMPTY``).

Clock ECO after routing
~~~~~~~~~~~~~~~~~~~~~~~

On placement estimates the builder balances the gated groups to within a few picoseconds, but once routed every
group comes earlier by a different amount (16 to 47 ps in route 3), so the balance does not survive extraction.
The ``eco`` stage (``flow/scripts/clock_eco.tcl``) therefore balances the tree on the routed design's extracted
parasitics. It groups the register clock pins by the leaf cell that drives them and takes as the target the median
leaf's mean arrival at SS, or 16 ps before the latest leaf where that is later (``CLOCK_ECO_SPREAD``). It puts BUFx2
delay cells (RVT, LVT and SLVT, about 25, 18 and 14 ps at SS, ``CLOCK_ECO_DELAY_CELLS``) ahead of every leaf that is
more than 3 ps before the target (``CLOCK_ECO_TOLERANCE``). Up to release 1.4 the target was the latest leaf, which
delayed about 3,500 leaves and moved the whole tree 65 ps later; the late leaves are mostly the solver's word gates,
which drive their 32 registers directly and cannot be made faster. Making every late leaf buffer one size larger in
the passes was tried and made those gates later still, since the larger buffers loaded their common parents; with
20 ps the register skew came to 30.4 to 31.7 ps (run record Repair plan 1). The 16 ps leave room for the spread of
registers within a leaf under the 30 ps skew bound. Each SRAM
clock gets delay cells until it leads its registers by 60 ps. Three passes (``CLOCK_ECO_PASSES``) measure the
cells' delays anew; a leaf whose lack is smaller than a cell gets a chain cell swapped to a slower Vt. Once the
changes are routed, a leaf that lies more than the skew bound less the tolerance after the earliest loses the delay
cell farthest from its chain, or, where it has none and a tree buffer drives it, that buffer is made one size larger
(``CLOCK_ECO_LATE_SPEEDUP``).

The delay cells make some leaves later than leaves that launch into them through a scan link, so the chains are then
ordered again on the balanced arrivals (record scan-hold-1). A chain keeps its flip-flops and is cut into runs on one
leaf, whose links stay as they are. The first and the last run stay at the ends, since a last flip-flop moved away
from its scan_out pin failed that port's budget by 32 to 69 ps (run record Repair plan 1). The runs are put in order at the fast corner: the next run is taken from those
within 4 ps (``SCAN_REORDER_TOLERANCE``) of the latest run left, and among these from the runs whose hold skew from
the last flip-flop lies within 4 ps of the least. A changed link keeps the buffers that served the capturing
flip-flop's scan input, and a synchronizer's first stage is still kept off the end of a chain. A rewired link longer
than 20 um (``SCAN_LINK_BUFFER_REACH``) gets a BUFx2 of RVT beside its launching flip-flop (``SCAN_LINK_BUFFER``), so
that the new wire does not load the flip-flop's functional output. Without these buffers the first clock ECO of route
6 joined 3,151 scan inputs straight to the launching outputs and ended at -78.3 ps of setup, on fused-unit registers
whose clock to output grew to 202 ps (record route-6).

The new cells are legalized with every other cell locked, their nets, the nets they split and the rewired scan nets
are routed again, and the design is extracted. Hold is then repaired with the clock cells and nets kept out of it.
Any endpoint that repair leaves inside its margin gets a BUFx2 of RVT ahead of its pin (``CLOCK_ECO_HOLD_CELL``),
in up to three rounds, and those are routed and extracted again. Two kinds of scan input must keep more than the
10 ps margin in that step, because sign-off's extraction read them worse than the flow's in release 1.0
(record scan-hold-1). A link with more than 15 ps of hold skew must keep a quarter of its skew on top of the margin,
and the first flip-flop of each chain 4 ps more, since the port budgets count from the mean register arrival, which
sign-off's extraction put 3.3 to 3.5 ps away from the flow's. ``make clock-report`` measures the result
(``scripts/clock_report.tcl``), here on route 6, the final layout of release 1.1 (its ``clock_report.txt``, and the
ECO's own figures):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (SS)
     - Fast (FF)
   * - pix_clk insertion delay, least, mean and most
     - 353.5, 366.7, 378.2 ps
     - 201.4, 216.7, 229.4 ps
   * - pix_clk skew over all registers
     - 24.7 ps (bound 30)
     - 28.0 ps (bound 30)
   * - pix_clk clock slew at the registers
     - 49.9 ps (bound 60)
     -
   * - hclk insertion delay, mean, and skew
     - 111.5 ps, 1.7 ps
     - 67.1 ps, 1.8 ps
   * - SRAM clock leads over their registers
     - 51.4 to 61.4 ps (bound 60 +- 20)
     - 32.4 to 42.1 ps
   * - Worst hold into each SRAM
     -
     - 24.1 to 46.4 ps
   * - Delay cells in the tree, hold cells added
     - 3,447 and 100
     -
   * - Scan links rewired, link buffers, scan inputs with a larger margin
     - 3,151, 574 and 690
     -
   * - Links capturing more than 4 ps late, before the reorder / after it / routed
     -
     - 611 / 0 / 40 (latest 5.5 ps)
   * - Setup and hold after the ECO (flow's extraction)
     - setup +23.6 ps
     - hold +10.1 ps

The mean insertion is 29 ps longer at SS and 16 ps at FF than in route 5, the closing layout of release 1.0 (337 and
201 ps, skew 22.7 and 22.5 ps, 1,313 delay cells and 12 hold cells, record clock-1). Record route-6 puts the longer
insertion down to the word gates that release 1.1 nests below each context's gate. Sign-off measures the
clocks its own way. On route 6 (signoff-5) it records a pix_clk skew of 34.2 ps, which it does not bound (24.0 ps
in release 1.0, signoff-4, and record signoff-5 puts the rise down to the nested word gates). Its clocks check
bounds the port registers' spread from the mean (13.4 ps at SS and 14.6 ps at FF, against 50 ps) and the clock
slew (33.4 ps at TT, against 60 ps), and it passed.
