Placement 5: the solver's contexts in regions by data flow
==========================================================

In route 5 (release 1.0) the placer laid the three solver contexts over one another. Context 1 stood in two
separate areas, one in the centre of the east half and one along the south edge under slices 1 and 2, and context
2 spread across the north half from above slice 0 to the east edge. The registers under each context's clock gate
lay 63 to 82 um from their centre on average, and the tree below each gate had 3,000 to 3,900 um of wire
(half-perimeter of its nets, on route 5's tree stage).

We now hold each context, and the coefficient output, in an odb region of its own during the first global
placement (``flow/scripts/solver_regions.tcl``, sourced from ``flow/scripts/place.tcl``). The contexts stand in
bands from north to south between slice 2 and a column left free for the solver's own logic, and the output
stands in a column against the east edge. The boxes are computed at run time from each unit's cell area and the
core's outline. The floorplan document (Placement, Solver regions) gives the rule and this netlist's boxes: the
contexts hold 58.9% of their bands, and the output column is sized at 62% (``SOLVER_REGION_DENSITY``). The script
stops when the contexts would need more than that density; set to 0.55 on this netlist, it stopped as it should
("the contexts' 11530 um2 need 20964 um2 at 0.55, and the east region holds 18831 um2").

Every run started from route 5's synthesis and floorplan, unchanged, with NUM_CORES=4, and took the flow through
the tree stage and global route, and the clock report on the tree stage's database. A control run of route 5's
own scripts with 4 threads, where route 5 had 8, gave route 5's figures exactly at placement, at the tree stage,
at global route and in the clock report, so the differences below come from the regions.

Attempt 5a: regions through the whole stage
-------------------------------------------

The first attempt kept the regions until detailed placement was done. Placement then missed pix_clk by 174 ps
(TNS -1,205 ps on 21 endpoints: 6 in the solver's result register, and 15 in the contexts' register sets, fed
from the combiner's window values register):

::

   Startpoint: u_solver.queue_set[0][0]$_DFFE_PP_
   Endpoint: u_solver.result_data[115]$_DFFE_PP_
     15   10.8   44.3   66.7  416.7 ^ rebuffer15083/Y (BUFx3_ASAP7_75t_SL)
      1   17.2  222.6  123.3  540.0 ^ _200304_/Y (OA332x1_ASAP7_75t_L)
      1   25.8  289.7  172.5  712.5 ^ _200328_/Y (AND4x1_ASAP7_75t_SL)
      1   23.5  306.1  252.5  965.0 ^ _208878_/Y (AND5x1_ASAP7_75t_L)
     ...
                            -174.4   slack (VIOLATED)

The cells on the worst paths are the read multiplexers from the contexts' register sets to the result register.
Synthesis merged them across the three contexts, so they reach no single unit and join no region, and every cell
outside a region is kept out of its boxes by the global placer and again by the detailed placer. They stood in
the free channels along the bands (``_200304_`` at x = 159.2 um, in the 2.16 um channel beside slice 2,
``_201064_`` on the free south edge) and drove 17 to 26 fF of wire each. The window values register, which feeds
all three contexts, was squeezed into the same channels. The placement repair added 512 buffers against 138 in
route 5, and 3.4% of the die was over its routing capacity after global route, with the tightest spot at the east
edge of the context bands (253.1, 83.2 um).

We also tried, on the floorplan's database, what the regions do to the cells that are added later. Buffers that
repair put on a group's net joined that group, while the detailed placer moved every other movable cell out of
the boxes, with inclusive and exclusive regions alike. Clock buffers that join no group would be pushed out of
the contexts in the same way; the tree was not built with the regions in place.

Attempt 5b: regions for the first global placement only
-------------------------------------------------------

The regions are now removed as soon as the first global placement has put the units in their bands. The
incremental placement after scan stitching, the repair and the later stages move the free cells next to their
loads. Placement meets pix_clk with 16.8 ps to spare, and each context stays in one piece near its band. Contexts
0 and 2 spread west from their bands over the strips above and below slice 1, and the output drew in from the
corners of the east edge.

.. list-table:: Placement and global route, slow corner (SS) for setup
   :header-rows: 1

   * - Figure
     - Route 5
     - Attempt 5a
     - Attempt 5b
   * - pix_clk worst slack on placement wires, TNS
     - +10.6 ps, 0
     - -174.4 ps, -1,205.2 ps
     - +16.8 ps, 0
   * - hclk and crossings worst slack on placement wires
     - +625.4, +534.1 ps
     - +620.4, +543.3 ps
     - +638.2, +542.0 ps
   * - Wire length after detailed placement (HPWL)
     - 1,034,508 um
     - 1,191,302 um
     - 1,036,984 um
   * - Placement repair, buffers inserted and cells resized
     - 138 and 163
     - 512 and 515
     - 63 and 71
   * - Placed cells, utilization
     - 125,089, 59.44%
     - 125,059, 59.49%
     - 124,256, 59.25%
   * - pix_clk worst slack after the tree (placement wires)
     - +17.2 ps
     - +19.9 ps
     - +21.2 ps
   * - Global route overflow, after repair
     - 0
     - 0
     - 0
   * - Die over its routing capacity
     - 1.4%
     - 3.4%
     - 1.1%
   * - Global route wire length
     - 1,471,769 um
     - 1,521,798 um
     - 1,451,139 um
   * - pix_clk worst setup slack, worst hold slack at FF, on global route
     - +31.7, +10.0 ps
     - +13.7, +10.2 ps
     - +22.1, +10.0 ps

The worst setup paths on global route of route 5 and of attempt 5b both lie inside a context (the fused unit's
adder and the reciprocal's estimate, +31.7 and +22.1 ps), not on a path between units.

Clock report per gated group
----------------------------

``make clock-report`` on the tree stage's database (placement estimates). The gates stand under the pix_clk pin
(x = 128 to 143 um, on the north edge), so the distance from a gate to its group's centre follows the band that
the group stands in: context 0 in the north band is now nearest and context 2 in the south band farthest. The
last two columns come from a short script of ours, run on the same databases and kept out of the repository: the
mean distance from the group's registers to their centre, and the half-perimeter wire of the tree below the gate.

.. list-table:: Gated groups of the solver after the tree stage (SS and FF arrivals least/mean/most in ps)
   :header-rows: 1

   * - Group, run
     - Distance to centre
     - Levels
     - SS
     - FF
     - Mean spread
     - Tree wire below the gate
   * - Context 0, route 5
     - 177.8 um
     - 6
     - 332.9 / 336.0 / 340.4
     - 200.7 / 204.9 / 210.2
     - 62.7 um
     - 3,046 um
   * - Context 0, 5b
     - 66.4 um
     - 3
     - 331.1 / 333.3 / 337.2
     - 191.4 / 195.1 / 199.5
     - 49.0 um
     - 2,566 um
   * - Context 1, route 5
     - 141.4 um
     - 5
     - 334.3 / 336.0 / 337.8
     - 201.0 / 205.1 / 209.2
     - 75.1 um
     - 3,859 um
   * - Context 1, 5b
     - 147.3 um
     - 4
     - 333.4 / 337.0 / 342.4
     - 205.2 / 208.9 / 213.9
     - 41.7 um
     - 2,573 um
   * - Context 2, route 5
     - 89.8 um
     - 5
     - 332.3 / 336.8 / 344.3
     - 199.6 / 203.7 / 211.4
     - 81.8 um
     - 3,563 um
   * - Context 2, 5b
     - 201.0 um
     - 5
     - 331.7 / 334.8 / 341.8
     - 201.5 / 208.5 / 214.9
     - 51.1 um
     - 2,812 um
   * - Solver's own registers, route 5
     - 95.6 um
     - 4
     - 334.4 / 337.3 / 343.2
     - 201.0 / 204.5 / 210.6
     - 79.1 um
     - 1,183 um
   * - Solver's own registers, 5b
     - 82.2 um
     - 4
     - 327.7 / 333.2 / 338.9
     - 197.9 / 203.2 / 206.8
     - 112.2 um
     - 1,002 um
   * - Combiner's window values, route 5
     - 128.6 um
     - 5
     - 331.5 / 335.2 / 339.1
     - 199.8 / 203.9 / 209.0
     - 73.0 um
     - 2,355 um
   * - Combiner's window values, 5b
     - 130.2 um
     - 4
     - 329.9 / 336.7 / 344.4
     - 197.2 / 206.3 / 216.4
     - 101.9 um
     - 1,829 um

The tree below the three context gates shrank from 10,468 to 7,951 um of wire (attempt 5a, with the regions kept,
6,275 um). The solver's own registers and the combiner's window values register, which feed all three contexts,
now spread further, since they serve three bands instead of one mixed area. At FF the context groups' means lie
13.8 ps apart (195.1 against 208.9 ps), against 1.4 ps in route 5, since context 0's branch has three levels of
buffers and the others four and five. At SS they lie within 3.7 ps.

.. code-block:: text

   Attempt 5b, clock report on the tree stage's database
   ok   pix_clk  slow   22087 sinks  insertion 327.7 / 334.7 / 344.4 ps (least, mean, most)  skew 16.7 ps (bound 30)
   ok   pix_clk  fast   22087 sinks  insertion 191.4 / 205.1 / 218.0 ps (least, mean, most)  skew 26.6 ps (bound 30)
   FAIL u_block_bank.u_bank1_sram0.u_macro   slow  clock 328.1 ps, 384 registers at 335.1 ps mean, lead 7.0 ps (bound 60 +- 20)
   FAIL u_block_bank.u_bank1_sram1.u_macro   slow  clock 299.7 ps, 384 registers at 332.1 ps mean, lead 32.4 ps (bound 60 +- 20)
   FAIL u_block_bank.u_bank1_sram2.u_macro   slow  clock 293.4 ps, 324 registers at 332.6 ps mean, lead 39.2 ps (bound 60 +- 20)

Pictures
--------

``scripts/layout_picture.py`` drew the placement of route 5 and of attempts 5a and 5b from their placed DEFs, and
``--regions`` draws the boxes of ``solver_regions.txt`` over them. In route 5 the three contexts interleave over
the east half. In attempt 5a each context fills exactly its band, with the solver's own logic in thin lines along
the free channels. In attempt 5b each context is one area around its band, contexts 0 and 2 reach west over the
strips of slice 1, and the solver's own logic stands between the bands and the output column. The pictures are
not in the repository.

What failed or was not checked
------------------------------

- The clock report of attempt 5b fails on the SRAM clock leads of bank 1 (7.0, 32.4 and 39.2 ps against
  60 +- 20 ps at SS). The tree stage's search for an SRAM clock tap missed its target by 53.1, 26.8 and 20.8 ps
  (``cts.log``). The upper levels of the new tree stand elsewhere: bank 1 slice 0 now hangs on a buffer 77 um
  from its clock pin (13.0, 27.7 um), where route 5 had one 23 um away (23.2, 109.8 um), and the long wire makes
  its clock late. Attempt 5a failed the same way on slice 0 (19.8 and 32.8 ps), and also on the pix_clk skew at
  FF (37.1 ps against 30). Route 5 passed all of these on its
  tree stage. The search stands in the tree stage's script, which this work did not change, so the leads are
  still open for the new placement.
- Route, clock ECO, sign-off, equivalence, the scan shift and the floorplan check were not run on either attempt.
- The runs used route 5's netlist. The next netlist, with the smaller contexts, had not arrived, so the rule that
  derives the boxes has been tried on one netlist only.
- A cell that reaches more than one unit joins no region. For this netlist that leaves 61 um2 (1,126 cells)
  free beside the solver's own 452 um2, and the regions hold 12,574 of the 18,405 um2 of cells.
