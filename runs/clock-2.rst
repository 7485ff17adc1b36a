Clock ECO 2: two leaves that routing made late on release 1.3's first build
==========================================================================

Release 1.3's first full build (the spare groups, the version pairs and release 1.1's pin table in place) met
timing, but the clock report failed at the slow corner:

.. code-block:: text

   ok   spare cells apart: 128 flops on the trees (128 reached by a clock), 64 clock gates on a tie net
   FAIL pix_clk  slow   21315 sinks  insertion 381.6 / 393.4 / 417.3 ps (least, mean, most)  skew 35.7 ps (bound 30)
   ok   pix_clk  fast   21315 sinks  insertion 220.9 / 233.3 / 248.9 ps (least, mean, most)  skew 27.9 ps (bound 30)

The clock ECO had balanced the leaves to 380.2 to 396.5 ps in its last pass, on placement estimates, and routing
moved them to 381.8 to 416.9 ps. The groups section of the report put the latest registers under context 1's
gate. Tracing the two latest leaves back from their drivers showed a delay cell far from its chain in each:

.. code-block:: text

   clknet_leaf_119__023209_  mean 416.9 ps, 10 sinks
       clkbuf_leaf_119__023209_  BUFx8_ASAP7_75t_L   at 196.56,102.33  out 414.5
       clock_eco_delay_3357      BUFx2_ASAP7_75t_SL  at 195.26,93.15   out 374.0
       clock_eco_delay_1190      BUFx2_ASAP7_75t_SL  at 196.24,101.79  out 348.4
   clknet_leaf_4__023077_    mean 413.0 ps, 3 sinks
       clkbuf_leaf_4__023077_    BUFx4_ASAP7_75t_L   at 193.27,103.95  out 412.5
       clock_eco_delay_2923      BUFx2_ASAP7_75t_SL  at 194.02,95.04   out 376.7
       clock_eco_delay_773       BUFx2_ASAP7_75t_SL  at 195.48,103.14  out 352.0

The passes stack a chain's delay cells on the leaf driver and measure them there. Legalization comes once, before
routing, and in the cluster of word-gate leaf drivers of context 1 it found no room, so it set 22 delay cells
more than 12 rows away (``DPL-9537``, clock_eco_delay_2755 by 14.4 um). Each such cell has two routed wires of about
9 um, and its leaf came 20 to 40 ps later than the passes had measured. In this build the tree needed 4,505 delay
cells against 3,447 in release 1.1, since the tree builder left the leaves 321 to 376 ps apart before the first
pass.

Fix
---

After the first routing and extraction, the clock ECO (``flow/scripts/clock_eco.tcl``, "Leaves that routing made
late") takes each leaf whose mean is more than CTS_MAX_SKEW less CLOCK_ECO_TOLERANCE after the earliest leaf. In
each it removes the delay cell of its chain with the longest wires to its neighbours, joins the nets, routes them
again and extracts. Then the cells of those chains are set one Vt slower or faster, by the same retuning that the
passes use, until each of the leaves comes nearest the median leaf.

.. code-block:: text

   routed_leaf_means_ps 381.8 to 416.9
   late_leaves 2
   round_2_moved_cells 0
   round_2_rerouted_nets 2
   corrected_leaf_means_ps 381.8 to 407.4, 2 cells retuned

.. list-table::
   :header-rows: 1

   * - Figure (own clock report, final layout)
     - Before
     - After
   * - pix_clk skew SS / FF
     - 35.7 / 27.9 ps
     - 26.2 / 22.2 ps
   * - pix_clk insertion SS, least / most
     - 381.6 / 417.3 ps
     - 381.6 / 407.8 ps
   * - Delay cells
     - 4,505
     - 4,503
   * - Setup / hold worst on the flow's extraction (SS setup, FF hold)
     - +21.1 / +10.0 ps
     - +21.1 / +10.0 ps

The SRAM leads, the hclk tree and the clock slew did not move. The root cause, a tree that leaves its leaves 55 ps
apart so that the ECO needs many delay cells in crowded clusters, is not fixed: legalization can still put a delay
cell far from its chain, and only leaves that end outside the bound are corrected. A first attempt kept the spare
flops out of the tree builder and hung them on the nearest leaves afterwards. The ECO's first pass then found a
leaf at 57.4 ps and the routed leaves ended 425 to 943 ps apart. That attempt was dropped with its cause not
traced.

In the release layout (signoff-9, spare flops with their clock pins tied low) no leaf ended outside the bound after
routing (``late_leaves 0``), so the correction changed nothing there. The tree left the leaves 370 to 421 ps apart
before the first pass, the ECO used 3,506 delay cells, and the clock report read 27.9 ps at SS and 23.6 ps at FF.
