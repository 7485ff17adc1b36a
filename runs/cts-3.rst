Clock tree 3: setup repair at a higher price of speed
=====================================================

The only change from clock tree 2 was ``set_opt_config -area_per_period 10`` before repair (``CTS_AREA_PER_PERIOD``).
pix_clk then met setup with room, and only the bounded crossing from scan_en to the hclk registers' scan enables
still failed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 2
     - Clock tree 3
   * - pix_clk worst slack (slow)
     - -57.4 ps
     - +5.2 ps
   * - Bounded crossings worst slack, TNS (slow)
     - +5.5 ps, 0
     - -15.9 ps, -1,241.0 ps (172 endpoints)
   * - Hold worst (slow, fast)
     - +12.3, +4.8 ps
     - +18.3, +9.2 ps
   * - Cells, utilization
     - 136,816, 62.2%
     - 137,673, 62.4%
   * - SLVT share
     - 10.2%
     - 14.0%

The failing paths start at scan_en, whose input delay counts from the mean pix_clk register arrival, and end at
the hclk registers' scan enables under the one-period bound with ``-ignore_clock_latency``:

::

   400.00  813.35 ^ input external delay
   ...
  1000.00 1000.00   max_delay
   -15.93   slack (VIOLATED)

The bound ignores clock latency, but after the tree the reference pin's 409 ps of latency stands in the input
delay, so the scan_en tree gets 190 ps less than the bound means. Sign-off's modes hold scan_en at 0 (func) or time
it at 10 ns (shift), so this is a check of the flow's own constraints only. The SRAM leads were the same as in
clock tree 2, which led to the change of the tap trials in clock tree 4.
