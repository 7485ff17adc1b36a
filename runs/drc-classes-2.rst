DRC classes 2: the stock rule classes of release 1.3 and the nets of the routing markers
=========================================================================================

Release 1.3 has release 1.2's function and die, but its layout is new: a new netlist, a placement with 64 spare
groups and the eight version pairs, a new clock tree and new routing. Its release run signoff-9 counted 48,081
markers in the 15 rules that stock ASAP7 blocks break too. An earlier release candidate (signoff-8, commit c55e790),
whose spare flops still stood on the clock trees, counted 47,636 markers in 14 rules. We list the rules of
signoff-9 beside the counts of releases 1.0 to 1.2 (run record DRC classes 1), name the net under every marker of
the routing rules, and trace what changed against release 1.2.

What was run
------------

Signoff-9 is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 9eb895f with sign-off command
1.6d (SIGNOFF PASS, 28 passed). We read its drc/violations.txt and its final DEF (sha256
4c73a71ddf7a2b3b0dd3650347dfb4b3bb190c2d45c400cbd8c51966150eb3f3) and ran nothing in the build:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1654 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_64x256
           note: the deck ran on 98 of the die's 486 windows; --seed draws others
           note: 48081 markers lie in 15 rules that stock blocks break too, and are not judged

The nets come from scripts/drc_marker_nets.py, which reads the DEF and the LEF files of flow/config.mk:

.. code-block:: text

   P=/opt/orfs/flow/platforms/asap7/lef
   python3 scripts/drc_marker_nets.py --def build/flow/final/sardana_glm.def \
     --lef $P/asap7_tech_1x_201209.lef $P/asap7sc7p5t_28_{L,R,SL}_1x_220121a.lef $P/fakeram7_64x256.lef \
     --violations build/flow/signoff/drc/violations.txt --table marker_nets.tsv

It builds the shapes of the rule's layers from the DEF. Wires become rectangles of the path's width (the layer's
default width, or the non-default rule's for the clock nets), extended by half the width at each end unless the
point gives its own extension. Special wires end flush. Vias take their cut and landing shapes from the LEF's VIA
definitions and from the DEF's VIAS section, where a generated via is laid out from its cut size, spacing, rows,
columns and enclosures. Pin shapes, RECT patches and the special nets' fill shapes (DRCFILL) count too. A net is
listed when one of its shapes touches the marker's box within 0.5 nm. The markers are indexed on a 1 um grid, so
the run over signoff-9 (48,081 markers, 123,455 nets, 9.0 million shapes) took 28 s and 113 MB. The script ran on
signoff-9's files as it stands, with no change. The table (rule, box, nets, shapes, cells) goes to the file named
by ``--table`` and is not committed. The summary gives, for each rule, the markers with one, two or more nets or
none, the distinct nets, and the markers on clock tree, VDD/VSS, spare and version nets. The version nets are those
on a pin of a u_ahb_regs.g_version[N].u_pair cell. The summary also counts the markers that lie on the outline of a
spare cell, a version cell or an SRAM, for every rule. The rules on M1, V0 and LIG and the GATE rules stay inside
the cells' own layouts, so their nets are not traced.

Each line of violations.txt is one edge of a flagged shape, a box of zero width or height, for example
``M4.S.3 191.24 106.098 191.24 106.104``. A marker therefore touches the shapes of exactly one net, and the
neighbour across a spacing rule is not in the file. With ``--halo 0.05`` the script also lists the nets within
50 nm, which names that neighbour. We did not use it for the figures below. Every routing marker of signoff-9 found
its net (no marker without a net). On the first megabyte of signoff-9's violations file, which ends in the middle of
a line, and on the first 80 MB of its DEF, which ends inside NETS, the script stops with exit status 1 and writes no
table:

.. code-block:: text

   drc_marker_nets: bad/violations_cut.txt:24185: expected a rule and four coordinates: 'V2.M3.AUX.2 3'
   drc_marker_nets: bad/final_cut.def: ends inside NETS

Rules and counts
----------------

The first three columns are copied from run record DRC classes 1. The release 1.3 column is signoff-9.

.. list-table::
   :header-rows: 1

   * - Rule
     - Meaning
     - Release 1.0
     - Release 1.1
     - Release 1.2 (ECO)
     - Release 1.3
   * - GATE.ACTIVE.S.4
     - active at least 9 nm from a gate that does not cross it
     - 0
     - 2
     - 2
     - 0
   * - GATE.S.1
     - gate pitch exactly 54 nm
     - 0
     - 11
     - 11
     - 22
   * - LIG.LISD.S.7
     - LIG to LISD corner spacing at least 15 nm
     - 494
     - 496
     - 496
     - 720
   * - LIG.S.4-5
     - LIG spacing at least 31 nm between edges of 24 nm or less
     - 5,557
     - 5,939
     - 5,939
     - 5,575
   * - M1.S.2
     - M1 spacing at least 25 nm where one edge is longer than 36 nm
     - 6,109
     - 6,497
     - 6,497
     - 6,434
   * - M4.S.3
     - M4 tip-to-tip spacing at least 40 nm on adjacent tracks
     - 6
     - 7
     - 7
     - 5
   * - M4.S.4
     - the same, within one shape
     - 6
     - 3
     - 3
     - 3
   * - M4.S.5
     - M4 parallel run at least 44 nm on adjacent tracks
     - 2,988
     - 3,415
     - 3,419
     - 3,858
   * - M5.S.5
     - M5 parallel run at least 44 nm on adjacent tracks
     - 803
     - 983
     - 983
     - 1,354
   * - M8.W.2
     - M8 at least 60 nm wide where it is 400 to 1,200 nm long
     - 3,376
     - 2,925
     - 2,925
     - 3,006
   * - V0.S.1
     - V0 spacing at least 18 nm when aligned, 27 nm when not
     - 122
     - 208
     - 208
     - 305
   * - V2.M3.AUX.2
     - V2 exactly as wide as the M3 wire across it
     - 3,210
     - 2,898
     - 2,898
     - 2,998
   * - V4.M5.AUX.2
     - V4 exactly as wide as the M5 wire across it
     - 67
     - 54
     - 54
     - 34
   * - V5.M6.AUX.2
     - V5 exactly as wide as the M6 wire across it
     - 16,328
     - 18,078
     - 18,094
     - 20,651
   * - V6.M7.AUX.2
     - V6 exactly as wide as the M7 wire across it
     - 67
     - 54
     - 54
     - 34
   * - V7.M8.AUX.2
     - V7 exactly as wide as the M8 wire across it
     - 3,348
     - 3,022
     - 3,022
     - 3,082
   * - Total
     -
     - 42,481 in 14 rules
     - 44,592 in 16 rules
     - 44,612 in 16 rules
     - 48,081 in 15 rules
   * - Windows checked
     -
     - 107 of 532 (28 x 19)
     - 98 of 486 (27 x 18)
     - 98 of 486 (27 x 18)
     - 98 of 486 (27 x 18)

Nets of the routing rules
-------------------------

Every marker of the routing rules lies on one net. The net kinds go by name: clock tree nets (clknet_*,
clock_eco_net_*, sram_clock*), other nets that the DEF marks USE CLOCK (the clock gates' outputs, the clock ports
and the SRAM clock taps), scan links (scan_link_*), the repair buffers' nets (netN) and synthesis's numbered nets
(_N_). A net on a version cell's pin counts as a version net whatever its name. The counts are markers, with
distinct nets in parentheses.

.. list-table::
   :header-rows: 1

   * - Rule
     - Markers
     - VDD/VSS
     - Clock tree
     - Other clock
     - Scan link
     - Repair buffer
     - Synthesis
     - Other
   * - M4.S.3
     - 5
     - 4 (VDD)
     - 0
     - 0
     - 0
     - 0
     - 1 (1)
     - 0
   * - M4.S.4
     - 3
     - 3 (VDD)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - M4.S.5
     - 3,858
     - 11 (VSS)
     - 369 (306)
     - 79 (63)
     - 74 (56)
     - 1,382 (1,087)
     - 1,942 (1,670)
     - 1 (1): _029121_, version bit 7
   * - M5.S.5
     - 1,354
     - 0
     - 81 (73)
     - 67 (50)
     - 54 (47)
     - 561 (481)
     - 591 (514)
     - 0
   * - V2.M3.AUX.2
     - 2,998
     - 2,998 (VSS 1,602, VDD 1,396)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - V4.M5.AUX.2
     - 34
     - 34 (VSS 20, VDD 14)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - V5.M6.AUX.2
     - 20,651
     - 1,516 (VSS 811, VDD 705)
     - 829 (383)
     - 835 (232)
     - 900 (333)
     - 8,652 (2,711)
     - 7,918 (3,419)
     - 1 (1): _029120_, version bit 6
   * - V6.M7.AUX.2
     - 34
     - 34 (VSS 20, VDD 14)
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0

Four M4.S.3 markers lie on the M4 landing of VIA45_1_2_114_114 in VDD via stacks and one on a VIA34 landing of
_000650_. M4.S.4's three markers are on such VDD landings too. M4.S.5 covers 3,184 nets. Eleven of its markers lie
on the same VIA45_1_2_114_114 landings in VSS stacks, and no signal net carries more than seven (net10478 7, then
net3812, net3859, net4068 and scan_link_391 with 5 each and 18 nets with 4). Its markers sit on VIA34 landings
(1,637), RECT patches (1,307), wires (1,210) and VIA45 landings (955), where a marker on two shapes counts under
both. M5.S.5 covers 1,165 nets, the most being scan_link_374, _004294_, _058141_ and _037426_ (4 each), on patches
(922), VIA56 (553) and VIA45 (429) landings and wires (430). V5.M6.AUX.2 is the V5 cut of a VIA56 under an M6 wire
in 19,135 of its markers. The most frequent signal nets are net4119 (25), net6606 (21), net4143 (20), net4217 and
net4130 (19 each) and _023272_ (18). Its 1,516 power markers are the via5_6 cuts of the power via stacks. The full
table is written by the command above.

V2.M3.AUX.2, V4.M5.AUX.2 and V6.M7.AUX.2 are not signal routing at all. Every one of their markers is in a power
via stack. V2.M3.AUX.2 is the V2 cut of VIA23_1_2_114_114 where the stacks leave the M2 rails, and V4.M5.AUX.2 and
V6.M7.AUX.2 are the VIA45_1_4 and via6_7_1600_96_1_4 stacks over u_block_bank.u_bank0_sram2.

The power grid classes
----------------------

All 3,006 M8.W.2 markers (VSS 1,596, VDD 1,410) lie on the M8 DRCFILL patches of the power via stacks. These are
40 nm wide, 188 nm long under the M8 landing of via8_9_1600_80_1_2_114_114 (2,940 markers) and 396 nm long under
via8_9_1600_96_1_4_114_114 (66). The 3,082 V7.M8.AUX.2 markers (VSS 1,658, VDD 1,424) are the V7 cuts of the same
stacks, via7_8_1600_54_1_2_114_114 (2,998) and via7_8_1600_96_1_4_114_114 (84), with the 40 nm patch across them.
No signal net reaches M8 (the routing stops at M7).

What changed against release 1.2
--------------------------------

We ran the script on release 1.2's run (the ECO's sign-off in signoff-7) as well. There too every routing marker
lies on one net, and the power classes lie on the same kinds of stack. We placed each checked window on the die's
grid of 9.68 x 9.72 um tiles from the extent of the clipped shapes in its drc/windowN.gds. 90 of signoff-9's 98
windows are also in release 1.2's sample, so the two samples are not the same. The power grid has not changed: the
SPECIALNETS sections of the two final DEFs are identical. In the 90 shared windows the counts are:

.. list-table::
   :header-rows: 1

   * - Rule
     - Release 1.2
     - Release 1.3
     - Change
   * - GATE.ACTIVE.S.4, GATE.S.1
     - 2, 11
     - 0, 22
     - -2, +11 (see below)
   * - LIG.LISD.S.7
     - 496
     - 698
     - +202, of which 194 on spare and version tie cells
   * - V0.S.1
     - 206
     - 300
     - +94, while 68 lie on spare and version cells
   * - LIG.S.4-5, M1.S.2
     - 5,404, 5,877
     - 5,174, 5,938
     - -230, +61
   * - M4.S.3, M4.S.4
     - 6, 2
     - 5, 3
     - -1, +1
   * - M4.S.5, M5.S.5
     - 3,151, 922
     - 3,618, 1,276
     - +467 (+15%), +354 (+38%)
   * - V5.M6.AUX.2
     - 16,621
     - 19,181
     - +2,560 (+15%)
   * - M8.W.2, V2.M3.AUX.2, V7.M8.AUX.2
     - 2,673, 2,660, 2,706
     - 2,673, 2,660, 2,706
     - none
   * - V4.M5.AUX.2, V6.M7.AUX.2
     - 14, 14
     - 14, 14
     - none

The power classes agree exactly in the shared windows. Their totals moved only because the sample did. The 20 fewer
V4.M5.AUX.2 and V6.M7.AUX.2 markers are the stacks over u_bank0_sram1 that release 1.2's sample drew and signoff-9's
did not. The routing classes grew in the same windows, which fits the new routing (1,139,584 um of wire and
1,341,326 vias in signoff-9 against 1,083,866 um and 1,315,127 in release 1.2, M6 up by 13%). LIG.LISD.S.7 grew from
the tie cells. 51 spare and version TIEHIx1 and TIELOx1 cells carry it, 49 with four markers each and two with two,
and 130 of these markers lie on the spare tie cells and 64 on the version cells in the shared windows. Most of the
new V0.S.1 markers sit on the spare tie cells and clock gates and one on each version cell. LIG.S.4-5 and M1.S.2
follow the netlist and placement, and 37 markers of each lie on spare SDFHx1 cells.

The GATE classes
----------------

GATE.S.1 is back with 22 markers, eleven at each of two places, and the trace of run record DRC classes 1 explains
both. They are stacks of 88 nm wide markers on the west edge of an OA332x1 in the first row above the bank 0 SRAM
keep-outs (y = 137.700 um), where no cell lies below its short edge gate:

.. code-block:: text

   GATE.S.1 65.431 137.685 65.519 137.72     (11 markers up to 137.99)
   _125399_ OA332x1_ASAP7_75t_L at (65.448, 137.700) N, west neighbour remap19794 OA211x2_ASAP7_75t_L
   GATE.S.1 154.963 137.685 155.051 137.72   (11 markers up to 137.99)
   _131170_ OA332x1_ASAP7_75t_R at (154.980, 137.700) N, west neighbour a FILLERxp5 cell

The search for a short edge gate in a row beside an SRAM keep-out (OA332x1, AO332x1 with no cell in the next row at
that gate) finds five places in signoff-9's layout. The two above are the only ones in checked windows, and both
gave their markers. The other three are _118561_ (OA332x1_ASAP7_75t_SL at 42.336, 137.700), _125395_
(OA332x1_ASAP7_75t_L at 70.416, 137.700) and _138911_ (OA332x1_ASAP7_75t_SL at 92.340, 38.610, below the bank 1 SRAM
row). Both windows were in release 1.2's sample too. The first held release 1.2's own eleven markers, on _118205_ at
64.044 um, and the second none, so the class follows the placement and not the sample. GATE.ACTIVE.S.4 is absent.
The layout holds one AO211x2 cell, remap19320 (AO211x2_ASAP7_75t_R at 213.840, 18.090), and its window was not
checked. The same search on release 1.2's layout gives the eight places and the one checked place of release 1.1,
and its two AO211x2 cells in checked windows, so it reproduces the earlier trace.

Spares and version pairs
------------------------

25 of the 64 spare groups have cells in signoff-9's sample (13 with all their cells), and all 16 version cells lie
in one checked window. No routing marker lies on a spare net. Two lie on version nets, both on the wiring from a
tie-low cell to its load, away from the pair itself: an M4.S.5 marker on an M4 patch of _029121_ (bit 7,
from u_ahb_regs.g_version[7].u_pair.u_tie_low to _122481_) at (42.724, 168.864) and a V5.M6.AUX.2 marker on
a VIA56 of _029120_ (bit 6, from g_version[6] to _122537_) at (43.584, 167.552). They are routing markers of the
same stock classes as the rest. The other markers that touch a spare or version cell's outline are the cells' own
kit markers (LIG.LISD.S.7 136 on spare and 64 on version tie cells, V0.S.1 52 and 16, LIG.S.4-5 and M1.S.2 37 each
on spare flops) and power or signal markers in the metal above them (M8.W.2 13, V2.M3.AUX.2 22, V7.M8.AUX.2 22,
M4.S.5 2, V5.M6.AUX.2 71 over spare cells, and 1, 2, 2, 0 and 1 over version cells). None of these is on the spare
or version cells' own nets.

Not checked
-----------

The deck ran only on signoff-9's sample of 98 windows, so the figures say nothing about the other 388. The window
placement is ours, from the clipped shapes, and it is not the sign-off command's own list. 379 of release 1.2's
markers and 409 of signoff-9's fall outside the tiles that we placed, so the shared-window table is an estimate
within that margin. A spare or version cell counts as in the sample when its placed origin lies in a checked tile.
The neighbour across each spacing marker was not named (``--halo`` was not used). The kinds of net are read from
their names only. The short edge gate search is our reading of the placement against the cells' layouts. On a trial
sign-off run before this release (not part of this record) it named one place in a drawn window that gave no
GATE.S.1 marker, so it can name places that the deck does not flag. Markers over a cell's outline were not told
apart from markers in that cell's own layout for the routing rules, and the M1, V0, LIG and GATE markers were not
traced to their shapes.
