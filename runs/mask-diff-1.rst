Mask diff 1
===========

Release 1.4 is a metal-only ECO on release 1.3's routed database, so its masks may differ from release 1.3's in
metal and via layers only. Two scripts tell which layers differ and why. scripts/mask_diff.py compares the two
final DEFs net by net and layer by layer. It also compares the components, whose masters, locations, orientations
and placement status make up the base layers. With the two GDS files given, it XORs every GDS layer as a
cross-check. scripts/drc_windows.py then reads the DRC windows of a sign-off run and lists the windows that hold
changed shapes. The ECO's database does not exist yet, so both scripts were run on the version trial, which moves
the version byte to 0x02 by rerouting two nets (see "Version trial 1: version byte 0x02 by metal alone").

How the comparison works
------------------------

Every wire, patch and via of NETS and SPECIALNETS, and every pin shape, is turned into rectangles on its own
layer. Regular wires take the layer's default width or the net's non-default rule (TAPER paths fall back to the
default) and extend by half their width past each end. Special wires keep their written width and end flush.
Vias come from the DEF's VIAS section or the technology LEF, generated vias included. A net counts as changed on
a layer when its multiset of rectangles there differs between the two DEFs. The removed and added rectangles go
to a TSV (layer, net, added or removed, x0 y0 x1 y1 in um). A net that is not on the ECO's list of touched nets
and still changed is a net the router moved, which we call a rerouted neighbour. A net with new connections and
changed shapes that is missing from the list fails the run, because it would otherwise be counted as a
neighbour.

The GDS cross-check takes its layer numbers from the kit's KLayout technology file (flow/config.mk,
KLAYOUT_TECH_FILE). For each GDS layer it XORs the two layouts in 40 um tiles at four threads and sums the area.
A layer with XOR area but no DEF change fails the run. Every changed DEF rectangle must also be drawn in the GDS
of its own side, with removed ones in release 1.3's GDS and added ones in the ECO's. A layer whose DEF rectangles
changed but whose XOR area is zero passes only when all of those rectangles are drawn. That happens when a via's
landing pad moves inside a cell's pin, so the mask stays the same.

The windows' layouts show that the sign-off run keeps each routing shape that touches a DRC window whole, and
each touching cell with all of its shapes. Every window's layout also holds the whole die outline, so a window's bounding box is the die. The script
therefore takes each window's box as the smallest right and top edges and the largest left and bottom edges of
its routing shapes (M2 to M9, V1 to V8). Every one of those shapes reaches into the window, so this box lies
inside it. Each removed shape that falls in a window must be found in that window's layout on its own layer, over
its whole area. This checks the boxes and the layer map against shapes that are known to be there.

What was run
------------

The runs used the technology and cell LEFs of flow/config.mk. Release 1.3's final DEF and GDS came from the release
run signoff-9, and the trial DEF came from signoff-9's own version trial. The list of touched nets held _029092_
and _029115_. The trial has no GDS, so we made one from its DEF with scripts/gds_merge.py, as the final stage does
(14 s). The DRC windows came from signoff-9's drc folder, which has 98 windows (window0 to window97). The bad
copies came from a small generator outside the repository (not committed), and each copy holds one fault. The proposed make
rule mask-diff ran the trial_gds and windows_trial steps once more in a copy of the repository (exit 0, 120 s), and
without its three settings it stopped at once with exit 2.

.. list-table::
   :header-rows: 1

   * - Run
     - Inputs
     - Exit
     - Time, peak memory
   * - trial
     - release 1.3 DEF against the trial DEF
     - 0
     - 34 s, 1.9 GB
   * - trial_gds
     - the same with both GDS files
     - 0
     - 117 s, 2.8 GB
   * - windows_trial
     - signoff-9's windows and the trial's shapes
     - 0
     - 4 s, 0.1 GB

The trial
---------

The components agree in full (249,626, none added, removed or changed). Four nets have new connections. Two of
them are the listed bit nets, and the other two are the single-pin nets of the unloaded tie outputs, which have no
wiring. Only the two listed nets changed shape, so no layer changed through rerouted neighbours.

.. list-table::
   :header-rows: 1

   * - Layer
     - Nets changed
     - Rectangles removed, added
     - GDS XOR area (um2)
     - Mask
   * - M1
     - 2
     - 2, 2
     - 0
     - unchanged (via pads inside the tie cells' pins, 4 of 4 drawn)
   * - V1
     - 2
     - 2, 2
     - 0.001296
     - changed
   * - M2
     - 2
     - 10, 10
     - 0.036648
     - changed
   * - V2
     - 2
     - 3, 3
     - 0.001944
     - changed
   * - M3
     - 2
     - 9, 9
     - 0.070632
     - changed
   * - V3
     - 2
     - 3, 3
     - 0.002592
     - changed
   * - M4
     - 2
     - 8, 5
     - 0.180816
     - changed
   * - V4
     - 1
     - 2, 0
     - 0.001152
     - changed
   * - M5
     - 1
     - 3, 0
     - 0.008016
     - changed

V0 and V5 to V9, M6 to M9 and Pad have no changed rectangle, and every GDS layer outside the table has zero XOR
area, the cells' own layers included. All 76 changed rectangles lie in 40.03 to 47.87 um by 165.96 to 167.26 um,
and every one of them is drawn in the GDS of its side. The masks that change are V1, M2, V2, M3, V3, M4, V4 and
M5.

All 76 changed shapes lie in one DRC window of signoff-9, and none lies outside a window:

.. code-block:: text

   window     box (um)                            layers shapes removed seen  nets
   window86   38.120 164.661 48.997 174.876            9     76        42/42  _029092_ _029115_
              layers M1 M2 M3 M4 M5 V1 V2 V3 V4

The boxes of the 98 windows all fall on a grid of 27 by 18 windows of 9.68 by 9.72 um, each grown by 0.6 um and
cut at the die's top and right edges, which gives the 486 windows that sign-off reports. Because a box from
extents can only fall short, we measured the shortfall against that grid. It is at most 0.73 um inside the die,
beside sparse routing, and at most 2.77 um at the die's edges, where the core margin holds no routing. A changed
shape outside every box but within 3 um of one (--near) is listed with that window.

The version trial in the working build's own folder (build/flow/version_trial) was also run against release
1.3's final DEF (run other_trial), and it failed as it should (exit 1, 116 s, 4.8 GB). It was made from an
earlier final database, not from release 1.3's, so 128,772 components are added, 121,967 removed and 112,100
changed, and 126,817 nets differ on M1 to M7. Of the 41,613 nets with new connections, 41,552 also changed shape
and are missing from the two-net list, which fails the run a second time. Only signoff-9's own trial pairs with
release 1.3's final layout.

Bad inputs
----------

Each script was seen to fail on bad inputs:

.. list-table::
   :header-rows: 1

   * - Run
     - Bad input
     - Exit
   * - bad_unparsed_def
     - The line "this line is not DEF" after the first net of release 1.3's DEF
     - 1
   * - bad_moved_cell
     - spare_g007_nand0 moved one site (54 nm) east
     - 1
   * - bad_missing_file
     - A DEF path that does not exist
     - 1
   * - bad_moved_shape_gds
     - Release 1.3's DEF on both sides, and its GDS against a copy with one M3 shape of the top cell moved 0.1 um
       north
     - 1
   * - windows_bad_unparsed
     - A changed-shape line with the kind "moved" and three coordinates
     - 1
   * - windows_bad_shifted
     - A removed V3 cut of _029092_ moved 0.3 um east, where window86's layout has no cut
     - 1
   * - windows_bad_folder
     - A drc folder that does not exist
     - 1

The failing lines:

.. code-block:: text

   FAIL .../bad/unparsed.def:323761: expected a '-' statement in NETS: this line is not DEF
   FAIL base layers changed: 0 components added, 0 removed, 1 changed
       x: spare_g007_nand0 186138 -> 186192
   FAIL missing file: .../bad/no_such.def
   30/0    M3   0.003042   2  -   -  MISMATCH: changed in the GDS, not in the DEF  249.6600 87.9170 249.6780 95.3740
   FAIL GDS 30/0 changed without a DEF change
   FAIL .../bad/unparsed.tsv:3: line not understood: 'M2\tnet\tmoved\t1\t2\t3'
   FAIL window86.gds: removed V3 shape of _029092_ at 40.4400 166.6560 40.4580 166.6800 is not in the window's layout
   FAIL missing folder: .../no_such_drc

Each run ended with MASK DIFF FAIL or DRC WINDOWS FAIL. The moved-shape copy also showed that the XOR finds a
0.1 um shift of one 18 nm wire (0.003042 um2 in two polygons) and that every other layer stays at zero.

A separate sampling script outside the repository (not committed, seed 1) built 122,145 rectangles from release 1.3's DEF. They came
from 400 signal nets and from both supply nets. Each one was drawn in release 1.3's GDS on its own layer.

Not checked
-----------

- The ECO's own layout was not compared, because it does not exist yet, and the trial moves two tie nets only.
  No rerouted neighbour, pin change, special-net change or non-default-rule change has been seen by the scripts.
- A DEF with FILLS, STYLE wiring, PATTERN vias, diagonal segments or LEF vias made by a VIARULE stops the script
  with a failure instead of being compared. None of these is in the flow's DEFs today.
- The "drawn" test shows that a changed rectangle lies inside drawn geometry. It does not show that the rectangle
  has the drawn shape's full extent. The same holds for the geometry sample. Wire extensions and via shapes rest on
  the DEF rules named above.
- Component fields other than master, status, location and orientation (SOURCE, HALO and the like) are counted
  but do not fail the run. Rows, tracks, blockages and regions are compared as text and only noted.
- A window's box comes from its shapes and can fall short of the window, by up to 2.77 um in signoff-9's run. A
  shape in that band is listed as near a window and not as in it. Added shapes are not looked for in the windows'
  layouts, because those layouts come from release 1.3. The option --layout after, added later for the ECO's own
  sign-off run, looks for the added shapes instead.
- Which of the windows' markers the DRC deck reports, for the window itself or its halo, was not studied, and
  the deck was not read.
- The GDS XOR covers polygons only. Text labels and properties are not compared.
