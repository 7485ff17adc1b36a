Clock tree 5: scan chains reordered on the tree
===============================================

Clock tree 4 needed 10,347 hold buffers for 6,176 endpoints, most of them scan inputs. Placement stitches each
chain by location alone, so a link often launches from a flop on an early leaf of the tree and captures on a late
one. At the fast corner a direct link has about 27 ps of clock-to-output against 3 ps of hold time, 8 ps of
uncertainty and 10 ps of margin, so any link whose capture clock comes more than about 6 ps after its launch clock
needs buffers.

The clock-tree stage now reorders every chain once the tree stands (``flow/scripts/scan_reorder.tcl``). A chain
keeps its flops and its ends, and runs through them one clock leaf at a time: among the leaves whose fast-corner
arrival lies within ``SCAN_REORDER_TOLERANCE`` (4 ps) of the latest one left, the nearest comes next, and its flops
follow by nearest neighbour. No link then captures more than 4 ps after it launches. The stage ran on the same
placement as clock tree 4 (place-4), in 259 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree 4
     - Clock tree 5
   * - Leaves per pix_clk chain
     - 
     - 56 to 153
   * - Links capturing more than 4 ps late
     - 
     - 0 in every chain
   * - Hold buffers inserted
     - 10,347
     - 2,159
   * - Cells, utilization
     - 137,139, 62.1%
     - 128,841, 61.1%
   * - Setup worst (slow): pix_clk, crossings
     - +10.7, +17.5 ps
     - +2.9, -16.8 ps (188 failing, TNS -963.9 ps)
   * - Hold worst (fast)
     - +9.3 ps
     - +9.5 ps

The remaining hold buffers sit on functional paths and SRAM inputs. The new failures are all in the bounded
crossing group and all start at scan_en: the flow SDC leaves scan_en free so that shift paths get hold repair, and
its port budget, taken at the pix_clk tree's mean arrival, left the path to the hclk registers' SE pins only 188 ps
under the 1,000 ps bound of the pix_clk to hclk crossings. Repair had strung eight inverters on it and still missed.
scan_en changes only between shift and capture, at the tester's pace, and each sign-off mode holds it constant, so
the flow SDC now bounds every path from it at 6,000 ps, the shift period less its 4,000 ps input budget. The
sign-off modes are unchanged.
