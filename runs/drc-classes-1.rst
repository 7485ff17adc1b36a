DRC classes 1: the stock rule classes of releases 1.0 and 1.1
=============================================================

The sign-off command's drc check runs the flow's KLayout deck on a fifth of the die's 10 um windows. It fails on
any rule that stock ASAP7 blocks do not break, and counts the markers of the rules that they do break apart, without
judging them. Signoff-4 (release 1.0) counted 42,481 such markers in 14 rules and signoff-5 (release 1.1) 44,592 in
16. We ran the check alone on both layouts to list those rules and to find where the two new ones come from.

What was run
------------

Release 1.0 was built again in a clean clone of commit a60fd09 with ``make final NUM_CORES=4`` into an empty build
folder (5 min 24 s). Release 1.1 was taken from a build of the repository's checkout, whose RTL, constraints and
flow scripts are those of commit d08ff1e. On each final GDS and DEF we ran ``signoff run signoff/sardana_glm.toml
--only drc -j 4`` with its own ``--out`` folder and sign-off command 1.6d. Both passed and gave the sign-off runs'
figures exactly:

.. code-block:: text

   release 1.0
   PASS  drc          3 of 3 items passed, 1264 s
           note: the deck ran on 107 of the die's 532 windows; --seed draws others
           note: 42481 markers lie in 14 rules that stock blocks break too, and are not judged
   release 1.1
   PASS  drc          3 of 3 items passed, 913 s
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 44592 markers lie in 16 rules that stock blocks break too, and are not judged

The report.json of a run holds only the total (drc_stock_markers). Every marker stands in drc/violations.txt of the
run's folder, one line each with its rule and its box in um, and the deck's own database of each window is
drc/windowN.lyrdb beside it. The counts below are the first field of that file:

.. code-block:: text

   cut -d' ' -f1 OUT/drc/violations.txt | sort | uniq -c

Rules and counts
----------------

The meanings are the deck's own rule texts, shortened.

.. list-table::
   :header-rows: 1

   * - Rule
     - Meaning
     - Release 1.0
     - Release 1.1
     - Release 1.2 (ECO)
   * - GATE.ACTIVE.S.4
     - active at least 9 nm from a gate that does not cross it
     - 0
     - 2
     - 2
   * - GATE.S.1
     - gate pitch exactly 54 nm
     - 0
     - 11
     - 11
   * - LIG.LISD.S.7
     - LIG to LISD corner spacing at least 15 nm
     - 494
     - 496
     - 496
   * - LIG.S.4-5
     - LIG spacing at least 31 nm between edges of 24 nm or less
     - 5,557
     - 5,939
     - 5,939
   * - M1.S.2
     - M1 spacing at least 25 nm where one edge is longer than 36 nm
     - 6,109
     - 6,497
     - 6,497
   * - M4.S.3
     - M4 tip-to-tip spacing at least 40 nm on adjacent tracks
     - 6
     - 7
     - 7
   * - M4.S.4
     - the same, within one shape
     - 6
     - 3
     - 3
   * - M4.S.5
     - M4 parallel run at least 44 nm on adjacent tracks
     - 2,988
     - 3,415
     - 3,419
   * - M5.S.5
     - M5 parallel run at least 44 nm on adjacent tracks
     - 803
     - 983
     - 983
   * - M8.W.2
     - M8 at least 60 nm wide where it is 400 to 1,200 nm long
     - 3,376
     - 2,925
     - 2,925
   * - V0.S.1
     - V0 spacing at least 18 nm when aligned, 27 nm when not
     - 122
     - 208
     - 208
   * - V2.M3.AUX.2
     - V2 exactly as wide as the M3 wire across it
     - 3,210
     - 2,898
     - 2,898
   * - V4.M5.AUX.2
     - V4 exactly as wide as the M5 wire across it
     - 67
     - 54
     - 54
   * - V5.M6.AUX.2
     - V5 exactly as wide as the M6 wire across it
     - 16,328
     - 18,078
     - 18,094
   * - V6.M7.AUX.2
     - V6 exactly as wide as the M7 wire across it
     - 67
     - 54
     - 54
   * - V7.M8.AUX.2
     - V7 exactly as wide as the M8 wire across it
     - 3,348
     - 3,022
     - 3,022
   * - Total
     -
     - 42,481 in 14 rules
     - 44,592 in 16 rules
     - 44,612 in 16 rules
   * - Windows checked
     -
     - 107 of 532 (28 x 19)
     - 98 of 486 (27 x 18)
     - 98 of 486 (27 x 18)

The windows lie on each die's own grid, so the two samples cover different parts of the layout, and the counts of
the common rules do not compare one to one (397 markers per window in release 1.0, 455 in release 1.1). We placed
each checked window on the die from the cell shapes in its cut-out GDS (drc/windowN.gds), and every marker of both
runs lies in one of them.

The two new rules
-----------------

Only GATE.ACTIVE.S.4 and GATE.S.1 are new, and both are front-end rules of the kit's cells. Their 13 markers
involve only the gate, gate-cut, fin and active layers, so the power straps, pins and routing play no part in them.
None of the cells involved is a clock ECO, scan link or hold cell, and none stands in a solver region.

GATE.ACTIVE.S.4 has one marker inside each of the two AO211x2 cells of release 1.1, at the same place in the cell
(0.091 to 0.096 um from its west edge, 0.027 to 0.108 um above its bottom):

.. code-block:: text

   GATE.ACTIVE.S.4 80.821 160.407 80.826 160.488      remap15297 AO211x2_ASAP7_75t_R at (80.730, 160.380) N
   GATE.ACTIVE.S.4 118.189 161.487 118.194 161.568    remap15346 AO211x2_ASAP7_75t_R at (118.098, 161.460) N

In the cell's own layout the lower active area starts at x = 0.096 um, 5 nm from the gate at 0.071 to 0.091 um,
where the rule asks for 9 nm. Every AO211x2 thus carries this marker. Both of release 1.1's were added by timing
repair after the clock tree (SOURCE TIMING, first seen in that stage's DEF), on the lane logic of the window combiner
(normal_mantissa of lanes 0 and 1). They stand in the strip above slice 1 and at the north end of the channel, about
14 um below the north edge, and both fell in checked windows. Release 1.0 holds one AO211x2 as well, an SLVT cell from
synthesis at (238.896, 5.670) in the south rows of the east region, in a window that its sample left out.

GATE.S.1 has eleven markers, each 88 nm wide, stacked up one row on the boundary between two cells in the first row
above the keep-out of u_block_bank.u_bank0_sram1 (slice 1, bank 0, SRAM top edge at y = 135.36 um, first row at
137.70 um):

.. code-block:: text

   GATE.S.1 64.027 137.685 64.115 137.72
   GATE.S.1 64.027 137.707 64.115 137.747
   ...
   GATE.S.1 64.027 137.95 64.115 137.99
   _118209_ OA331x2_ASAP7_75t_R at (63.450, 137.700) N, east edge at 64.044
   _118205_ OA332x1_ASAP7_75t_R at (64.044, 137.700) N

The gate at the west edge of OA332x1 is drawn 1.5 nm shorter at each end than the gates beside it (-3.5 to 273.5 nm
against -5 to 275 nm). In a filled row the gates of the next row overlap its end, and the merged gate runs on. In
the first row beside a keep-out nothing lies below it, and the pitch check then measures from the neighbour's edge
gate (its east side at 64.027 um) past it to the next full gate (64.115 um), 88 nm where the pitch leaves 34 nm. Both
cells are combiner logic (pair_product) and stood in these places from the placement stage. Repair later resized the
neighbour from OA331x1 to OA331x2 and kept its east edge at 64.044 um.

We looked for this arrangement over the whole placement, with the cells' own layouts: a gate that is shorter than
both gates beside it at the pitch, at an end where the next row holds no cell. It holds at exactly the one place
above in release 1.1's checked windows, and at none in release 1.0's. The same search over the whole die, and the
count of AO211x2 cells, give:

.. list-table::
   :header-rows: 1

   * - Cause
     - Release 1.0
     - Release 1.1
   * - AO211x2 cells
     - 1 (not in a checked window)
     - 2 (both checked, 2 markers)
   * - Short edge gate at a row beside an SRAM keep-out (OA332x1, AO332x1)
     - 2, above u_bank0_sram0 at x = 25.95 and 45.87 um (neither checked)
     - 8, above the bank 0 SRAMs of slices 1 and 2 and below the bank 1 SRAM of slice 2 (one checked,
       11 markers)

By this reading both classes are in release 1.0's layout too, outside the windows that its sample checked, and no
change to the layout scripts of release 1.1 put them there. Its netlist and placement are new (the area-recovered
netlist and a smaller outline), so other cells stand beside the keep-outs, and repair picked other cells. The
smaller die also moved the window grid, and the new sample took in three of these places.

Whether a class of kit-cell markers shows up depends on which windows are drawn. A class that appears or vanishes
with the ECO (release 1.2) must be traced to its cells in the same way before it is read as a change of the layout.

Release 1.2
-----------

The ECO's layout (sign-off run signoff-7, clean checkout of commit 03d0b9d) keeps release 1.1's outline, so the deck
drew the same 98 windows. It counted 44,612 markers in the same 16 rules, 20 more than release 1.1: 4 in M4.S.5
and 16 in V5.M6.AUX.2, both rules of routed metal and vias. No rule appeared or vanished. The only change inside the
windows is the wiring of the nets that the ECO routed again (124 by the frozen check), which is where we expect these
markers to lie; they were not traced to their nets.

Not checked
-----------

The deck ran only on each release's sample, as the sign-off command chose it. The whole-die figures of the last table
come from our reading of the placement against the cells' layouts, not from the deck, so the markers of release 1.0's
own AO211x2 and of its two short-gate places are expected but were not produced by a run. The fourteen common rules
were not traced to their places. No check other than drc was run on either layout.
