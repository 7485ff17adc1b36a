Context 1: where a solver context's cells are, and three changes
================================================================

Release 1.0 synthesized to 113,693 cells by sign-off's count, and the solver's three contexts held 74,704 of them.
To see what inside a context costs the cells, ``make context-size`` synthesizes one ``glm_solver_ctx`` alone at the
slow corner with the block's settings (``tools/synth_unit.tcl``, ``constraints/glm_solver_ctx_unit.sdc``), keeps the
fused unit, the reciprocal unit and the clock gates as modules of their own, and ``scripts/context_breakdown.py``
gives every other cell the function of the registers and outputs that its fan-out reaches before the next
register. A cell that reaches several functions is shared evenly among them. Write-side cells are split into those
that read only the load values and the rest (unit results, write enables and the hold path).

Breakdown of 1.0
----------------

``make context-size BUILD_DIR=build/context10 RTL_FILES="(the rtl/ of a60fd09)" CONTEXT_KEEP="glm_fp_fused
glm_fp_recip glm_clock_gate"``: 25,258 cells, of which 4,165 flip-flops.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Share
   * - Fused unit
     - 8,294
     - 32.8%
   * - Register-set writes (write-back, write enables and hold multiplexers)
     - 5,443
     - 21.5%
   * - Reciprocal unit
     - 3,424
     - 13.6%
   * - Register sets (3 x 26 words, flip-flops)
     - 2,496
     - 9.9%
   * - Operand reads, ports a to e and the reciprocal's
     - 3,052
     - 12.1%
   * - Beat read
     - 794
     - 3.1%
   * - Select stage, scoreboard, flat rule and completion (logic and registers)
     - 1,328
     - 5.3%
   * - Operand registers, tags, load path, unit inputs, context clock gate
     - 427
     - 1.7%

The register sets and everything around them (writes, reads and the beat read) make 11,785 cells, 47% of the
context. Of the writes, 5,435 cells reach the register sets alone, about 2.2 cells a stored bit. Each bit holds a
feedback multiplexer for the cycles in which the word is not written, and a second level that picks the load value,
the fused result or the reciprocal. The reciprocal unit is busy three times a window in each context, or 27% of
the cycles for all three contexts together at the block's pace of one window in 11.2 cycles.

Changes
-------

Each change was judged on the context's synthesis, the solver's unit bench (every window bit-exact against the
exact reference of the sequence, and the pace with windows back to back), the whole block's synthesis, and
setup at the slow corner after placement (ideal clocks, placement wires, 30 ps uncertainty and 5% OCV, the place
stage's report). The attempts build on each other.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Context cells
     - Block cells (synthesis)
     - Solver pace (cycles a window)
     - Placed pix_clk setup at SS (ps)
     - Placed cells
   * - 1.0
     - 
     - 25,258
     - 113,699
     - 11.22
     - +10.6 (place-4)
     - 125,089
   * - 1
     - A clock gate for each register word, opened by its write, in place of the hold multiplexers
     - 21,706
     - 103,418
     - 11.22
     - +17.0
     - 111,955
   * - 2
     - One reciprocal unit for the three contexts, granted in turn among those that ask
     - 18,318 (no reciprocal)
     - 97,284
     - 11.11
     - +15.3
     - 106,868
   * - 3
     - Product factors and products ordered so that each operand port reads fewer registers; the line
       accumulators' totals and holding registers on two clock gates
     - 17,975 (no reciprocal)
     - 92,913
     - 11.11
     - +10.2
     - 101,652

The block counts are synthesis's own (113,699 for 1.0, where sign-off counts 113,693). Attempts 1 and 2 were placed
at four threads, attempt 3 at the flow's eight. The solver's unit bench passed on every attempt (811 windows
checked, 889 with the floor cases added since, run record "Bench mutants 2").

1. Word clock gates. Every word of a register set now has its own ``glm_clock_gate`` on the context's gated clock,
   enabled by the load, fused or reciprocal write of that word, and the flip-flops take the chosen value without a
   hold path. A word with one source needs no multiplexer at all. The writes fell from 5,443 to 1,828 cells, for 78
   gates a context, and a word that is not written now draws no clock.
2. Shared reciprocal. The solver holds one ``glm_fp_recip``, and each context asks for it when one of its sets has
   a reciprocal ready. A round-robin grant returns in the same cycle, so the granted operand enters the unit two
   cycles later exactly as it did with a unit of its own, and the context's count of finished reciprocals (taken
   a fixed time after its select stage) stays exact. An RTL assertion checks that at most one context sends an
   operand in a cycle. The pace improved slightly, since the turn order changes which set waits.
3. Port order and line accumulators. The fused unit computes a + b*c + d*e with one rounding, so the order of the
   factors and of the two products does not change the result. Reordering them in the program cut the registers
   that ports a to e read from 54 to 45 (reciprocal results stay on port c, where they are forwarded), and the reads
   from 2,849 to 2,393 cells. The line accumulators had 888 flip-flops with an enable (totals and the holding
   registers of a block column), and two clock gates replace their hold multiplexers, which saved 1,588 cells
   with the enable copies they no longer need.

Breakdown after the changes
---------------------------

``make context-size`` on the present RTL: 17,975 cells, of which 3,793 flip-flops. The reciprocal unit (3,388
cells) now stands once in the solver.

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
     - Share
   * - Fused unit
     - 8,550
     - 47.6%
   * - Register sets (flip-flops)
     - 2,496
     - 13.9%
   * - Register-set writes
     - 1,828
     - 10.2%
   * - Word clock gates
     - 78
     - 0.4%
   * - Operand reads, ports a to e and the reciprocal's
     - 2,603
     - 14.5%
   * - Beat read
     - 772
     - 4.3%
   * - Select stage, scoreboard, flat rule and completion (logic and registers)
     - 1,217
     - 6.8%
   * - Operand registers, tags, load path, unit inputs, context clock gate, unloaded
     - 431
     - 2.4%

The fused unit is now half of a context. Its size moves by a few percent between runs (8,294 and 8,550 here) with
the timing that synthesis sees at its ports, since it is built as a module of its own in this report. In the
block's flat synthesis of attempt 3 (``scripts/cell_table.py``) the three contexts hold 51,603 cells (from 74,704),
the solver's queue and result 6,600 (from 3,121, with the shared reciprocal), and the line accumulators 3,398 (from
4,986).

What stays open
---------------

The fused unit was not changed, and it is now the largest item of a context. The bench's smallest read margin fell
from 239 to 221 cycles with the shared reciprocal, since the turn order moves some windows' finish by a few
cycles; it stays far from 0, and the pace is unchanged at the top (window_cycles 128).
