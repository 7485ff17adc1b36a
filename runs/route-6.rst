Route 6: the area-recovered netlist through the whole flow
==========================================================

Two whole flows took the netlist of the solver changes (run record Context 1, 92,913 synthesized cells) to GDS at
eight threads. Flow 1 used release 1.0's layout scripts unchanged, and flow 2 added the SRAM clock gating, the solver
regions, the scan reorder in the clock ECO and the tree builder's sink slew limit.

Flow 1: release 1.0's scripts
-----------------------------

The outline followed the netlist: core 257.04 x 170.64 um and die 261.36 x 174.96 um (45,728 um2, from 50,365), 54.17%
at the start and 61.1% after the tree. Global route had no overflow. A sign-off run of the slack, electrical, clocks,
ir and size checks on the final layout passed all of them:

.. code-block:: text

   PASS  size         2 of 2 items passed, 68 s
   PASS  electrical   13 of 13 items passed, 1554 s
   PASS  slack        36 of 36 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 2292 s
   PASS  clocks       16 of 16 items passed, 3128 s
   figures: synth_cells=92958 period_ns=1 setup_slack_ns=0.060398 hold_slack_ns=0.006443

Setup at SS was +60.4 ps (release 1.0: +39.5), but hold at FF +6.4 ps, below release 1.0's +6.8 ps, and the project's
clock report failed on one bound:

.. code-block:: text

   FAIL pix_clk  clock slew at registers 62.1 ps (bound 60)

The worst pins sat on one leaf of the combiner's window-values register (29 loads on a BUFx8, 62.1 ps at SS). The tree
builder takes CTS_MAX_SLEW only as the slew it aims at, and the routed leaf wire came out longer than its estimate.
The builder now also takes it as a hard limit at the sinks (-max_sink_slew), so that it aims below it. The nested word
gates added about 40 ps of insertion (366 to 393 ps at SS, against 325 to 347 in route 5), and skew stayed within
bound (27.0 ps at SS, 29.0 ps at FF).

Flow 2: the scripts of release 1.1
----------------------------------

Setup at SS on placement wires was +15.5 ps, +28.7 ps after global route (no overflow) and +32.2 ps after detailed
route. The first clock ECO then ended at -78.3 ps: the scan reorder had joined 3,151 far scan inputs straight to the
launching flops' outputs, and on fused-unit registers the extra wire made clock to output 202 ps.

.. code-block:: text

   202.02  557.76 ^ u_solver.g_context[2].u_context.u_fused.mul_product[1][2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    82.94  640.70 ^ rebuffer8126/Y (BUFx2_ASAP7_75t_L)
   ...
   -78.33   slack (VIOLATED)

A rewired link longer than 20 um (``SCAN_LINK_BUFFER_REACH``) now gets a BUFx2 beside its launching flop, so that the
new wire hangs on the buffer. The ECO was run again on the same routed database:

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - ECO without link buffers
     - ECO with link buffers
   * - Setup at SS
     - -78.3 ps
     - +23.6 ps
   * - Hold at FF
     - +10.0 ps
     - +10.1 ps
   * - Links rewired, link buffers
     - 3,151, none
     - 3,151, 574
   * - Links capturing more than 4 ps late, balanced / routed
     - 0 / 42
     - 0 / 40

The worst setup paths are then logic depth in the fused units' alignment and the combiner lanes. The clock report of
the final layout passed every bound:

.. code-block:: text

   ok   pix_clk  slow   21315 sinks  insertion 353.5 / 366.7 / 378.2 ps (least, mean, most)  skew 24.7 ps (bound 30)
   ok   pix_clk  fast   21315 sinks  insertion 201.4 / 216.7 / 229.4 ps (least, mean, most)  skew 28.0 ps (bound 30)
   ok   pix_clk  clock slew at registers 49.9 ps (bound 60)
   ok   u_block_bank.u_bank0_sram1.u_macro   slow  clock 315.5 ps, 384 registers at 366.9 ps mean, lead 51.4 ps (bound 60 +- 20)
   ok   u_block_bank.u_bank1_sram1.u_macro   slow  clock 305.5 ps, 384 registers at 366.9 ps mean, lead 61.4 ps (bound 60 +- 20)

SRAM leads ranged from 51.4 to 61.4 ps at SS and 32.4 to 42.1 ps at FF, with the worst hold into an SRAM input at FF
24.3 ps. The same commit was then built from a clean checkout by ``make signoff`` (run signoff-5).

Not checked here
----------------

The sign-off run on flow 2's layout is signoff-5, so none of its checks were run on flow 2's build before. The 20 um
reach was set from this one failure (the buffered links are those whose wire made the launching flop slow), not from a
study of link lengths.
