Global routes 2 and 3: lighter capacity cuts
============================================

Both routes ran on clock tree 4, with the clock trunks on M4 to M7, in under 30 s each.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 2
     - Route 3
   * - Cuts on M2, M3, M4, M5 to M7
     - 0.3, 0.3, 0.2, 0.15
     - 0.15, 0.15, 0.1, 0.1
   * - Overflow (M2, M3, total)
     - 778, 144, 1,054 tracks
     - 23, 32, 56 tracks
   * - Share of the die above what detailed routing can fill
     - 1.1%
     - 2.0%
   * - Wire length
     - 1,506,172 um
     - 1,500,100 um
   * - Setup worst, TNS, failing (slow)
     - -11.8 ps, -44.3 ps, 8
     - -13.6 ps, -50.9 ps, 8
   * - Hold worst, TNS, failing (fast)
     - -1.3 ps, -5.4 ps, 9
     - -2.7 ps, -7.4 ps, 6

Route 2 still overflowed over the solver (x from 180 to 240 um held 58% of it), every edge with free tracks under
the cut. Route 3 brings the overflow down to 56 tracks, but the router then reports the tightest spot at 116% of
what detailed routing can fill, at (166.4, 109.4) um in the solver region, and 2% of the die above 100%. Lighter
cuts only move the problem: the solver region is too dense, with its share of the 10,347 hold buffers on top of
placement's 52.6%. The fix lies in placement (a lower density over the solver, or scan chains ordered so that fewer
scan inputs need hold buffers), which this stage does not own.

On the global routes, setup fails on 8 paths in the combiner (u_window_comb.beat to the lane operands, -13.6 ps)
and hold at the fast corner on 6 scan links from the FIFO entries to the combiner (-2.7 ps). The stage fails on the
overflow, as it should, so no grt.odb is kept; grt.def and the reports are.

Not drawn: a congestion picture. OpenROAD ignores the display controls without its GUI (GUI-0001), and with
``-gui`` under an offscreen platform it could not write the image (GUI-0078). Not run: detailed routing, DRC.
