Solver size: CONTEXTS and WINDOWS from the first synthesis
==========================================================

The first synthesis of the whole RTL (placement 1) gave 111,985 cells with 22,031 flip-flops, against the plan's
estimate of 55,000. The solver alone, synthesized at each candidate point with the same libraries and a 1000 ps
clock, takes most of it, and its unit bench measured the pace with windows arriving back to back:

.. list-table::
   :header-rows: 1

   * - CONTEXTS x WINDOWS
     - Solver cells
     - Flip-flops
     - Cycles per window
     - Meets 12 cycles
   * - 2 x 3
     - 53,211
     - 8,499
     - 17.00
     - no
   * - 3 x 3
     - 81,279
     - 12,686
     - 11.22
     - yes
   * - 4 x 2
     - 90,013
     - 13,187
     - 11.50
     - yes
   * - 4 x 3
     - 108,082
     - 16,867
     - 8.47
     - yes

A context costs about 27,000 cells: 14,400 for its sequencer and three register sets of 26 words, 9,000 for the
fused unit and 3,300 for the reciprocal. The pace of two contexts is bound by their issue slots (30 fused
operations per window and context), so no count of register sets brings it under 12 cycles. Of the points that
meet the pace, 3 x 3 is the smallest, and it is the plan's point, so the block keeps CONTEXTS = 3 and WINDOWS = 3.

The block then stays at about 113,000 synthesized cells, more than twice the plan's estimate. The specification's
cell limit (100,000, with synthesis allowed 1.5 times that) holds for the synthesized netlist, but the placed
count (125,000) is above the 100,000 figure, and the plan's area estimates are low by the same factor. The larger
items next to the solver are the product generator (8,553 cells, where the plan had 5,000) and the combiner
(13,201 cells, plan 6,000).

The pace of 3 x 3 leaves 0.8 cycles to the 12-cycle mark, and the workload run confirms that no window is dropped
and the smallest read margin is 239 cycles.
