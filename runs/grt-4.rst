Global route 4: overflow along the power straps
===============================================

Global route of clock tree 5, with the cuts of route 3 (0.15 on M2 and M3, 0.1 above), in 34 s:

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage
     - Overflowing cells of the grid
   * - M2
     - 27.7%
     - 29
   * - M3
     - 37.0%
     - 31
   * - M4 to M7
     - 26.3% to 37.8%
     - 2

With 10,000 fewer cells than route 3 the overflow stayed at 62 grid cells, so the hold buffers had not caused it.
The congestion report places the vertical misses at x = 168.7, 169.9, 180.7, 191.5, 202.4 and 213.2 um, on cells
whose capacity is only 1 to 8 tracks, and the horizontal ones at x = 222.3 to 223.4 um. The M9 straps stand every
10.8 um from x = 7.56 um, so these are the columns under the straps at 169.56, 180.36, 191.16, 201.96, 212.76 and
223.56 um. pdngen drops a via stack from each M9 strap to every M2 rail it crosses, one row (0.27 um) apart, and
each stack is as wide as the strap (1.6 um, 14 cuts at the 0.114 um pitch). Its landing shapes on M3 to M8 close
every vertical track under the strap and part of the horizontal ones, 15% of the die's width, and the dense solver
region cannot route around them.

The fix is in the power grid: each stack keeps to ``PDN_STACK_COLUMNS`` (2) cuts across the strap, which frees
about 1.3 um of every 10.8 um. The straps, their pitch and the rails are unchanged. Detailed routing was not
started on this route.
