Bench mutants 4: the reciprocal turn that stays with the context just granted
===========================================================================

The contexts of the solver share one reciprocal unit under a round-robin grant (Sardana-GLM specification,
Solver). This record takes one mutant of that grant, which passed every test of CI at commit dec2b98, shows what
it changes at the unit's and the block's outputs, and gives the unit test that now kills it.

The mutant
----------

.. code-block:: text

   rtl/glm_solver.sv, line 194, in the turn update on the solver's gated clock
     design: recip_turn <= (c == CONTEXTS - 1) ? '0 : CONTEXT_BITS'(c + 1);
     mutant: recip_turn <= (c == CONTEXTS - 1) ? '0 : CONTEXT_BITS'(c + 0);

In the design the turn passes to the context after the one granted. In the mutant a grant to context 0 or 1 leaves
the turn with that context, so it wins again over a context after it that asks in the same cycle. A grant to the
last context still passes the turn to context 0. No request is lost and no reciprocal waits for ever, since a
context asks only while one of its sets has a reciprocal ready and each set needs three. Only the order in which
asking contexts are served changes.

The mutant was applied to a copy of ``rtl/`` in the build folder. The copies and the probe below are not kept in the
repository. No gate-level run was made of the mutant or of the new test.

What the outputs show
---------------------

**Block ports.** Every run of the top-level bench (``make bench-x`` with the copy's RTL in place of ``rtl/``) passes
on the copy, 12 passed and 0 failed, as on the RTL. Every window matches the model, none is dropped, and the order
rules hold. The figures that the runs print differ in two places:

.. code-block:: text

                                                  RTL     mutant
   FIGURE window_cycles (workload)                128     128
   FIGURE read_slack_cycles (workload)            221     220
   idle cycles watched between bursts (workload)  7245    7241

A probe (one ``$display`` of the time of each coefficient beat taken, at the bench's late-cycle sample, in a copy
of the top-level bench) compared the beat times of four runs on the RTL and on the copy, at 1.0 ns:

.. list-table::
   :header-rows: 1

   * - Run
     - Beats
     - Beats moved
     - Moves (cycles)
     - Last beat, RTL / mutant (ns)
   * - workload
     - 567
     - 117
     - -4 to +4
     - 33716.35 / 33716.35
   * - back_to_back
     - 756
     - 153
     - -4 to +4
     - 50100.35 / 50100.35
   * - random_ready
     - 945
     - 405
     - -4 to +12
     - 67248.35 / 67248.35
   * - gaps
     - 378
     - 36
     - -8 to 0
     - 26388.35 / 26384.35

The beats' values and order are unchanged, since the bench matched every window in both. The mutant therefore
changes when beats leave, by a few cycles, and nothing else that the ports carry. The top-level bench judges the
values, the order, the drops, window_cycles (at most 128) and the read margin (above 0), and none of them moves
past its bound: the read margin falls by one cycle, to 220. The specification and the Sardana-GLM interface set no
cycle at which a beat must leave, only these bounds, so no top-level check can kill this mutant without judging a
cycle-exact schedule that the specification does not give.

**Solver unit bench.** Before the change the solver's unit bench passed on the copy, 890 passed and 0 failed. It
printed the pace, 11.17 cycles a window against 11.11 on the RTL, but does not judge it.

The new test
------------

glm_solver_tb gains a monitor, Reciprocal turns, on the solver's gated clock. It keeps its own turn from the
contexts' requests (``recip_request``), as the specification's rule gives it: of the contexts that ask in a cycle
the first at or after the turn is granted in that cycle, and the turn then passes to the context after the one
granted. It checks ``recip_granted`` against that in every cycle after reset and counts a wrong grant as a failure.
It counts the grants, the cycles with two or more contexts asking, and the cycles in which the context granted last
asks again beside another. Only in those cycles can the rule decide against the context granted last, so a run
with none of them fails (``no cycle tested the reciprocal turn``). The bench prints two ``reciprocal turns:``
lines.

Results, with the simulator called as the Makefile's ``unit`` rule calls it:

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL: grants, cycles with two or more asking, with the last granted asking too, wrong grants
     - RTL count line
     - Mutated copy: wrong grants
     - Mutated copy count line
   * - 1 (the bench's default, as in CI)
     - 2,681, 230, 112, 0
     - 890 passed, 0 failed
     - 68
     - 890 passed, 68 failed
   * - 2
     - 2,681, 208, 109, 0
     - 890 passed, 0 failed
     - 55
     - 890 passed, 55 failed
   * - 3
     - 2,681, 245, 122, 0
     - 890 passed, 0 failed
     - 84
     - 890 passed, 84 failed
   * - 4
     - 2,681, 243, 128, 0
     - 890 passed, 0 failed
     - 67
     - 890 passed, 67 failed

The copy's first wrong grant comes in cycle 136 at every seed: requests 011 with the turn at context 1, granted
001, expected 010.

The check that a run tested the turn was seen to fail on an input that cannot test it: the bench run with
CONTEXTS = 1 and WINDOWS = 4 (parameters of the bench and the solver; four sets so that the bench's reset case,
which holds four windows, can run) printed 2,678 grants, 0 cycles with two or more asking, 0 wrong grants, and
``no cycle tested the reciprocal turn``: 890 passed, 1 failed. With CONTEXTS = 1 and the default WINDOWS = 3 the
bench ends at its time-out instead, since that reset case waits for a fourth credit.

``make unit`` passes all nine unit benches on the RTL with the counts of before; glm_solver_tb keeps 890 passed,
since the monitor adds failures and not passes.

What stays open
---------------

- The mutant is killed by the solver's unit bench alone. The sign-off command's mutant check runs the locked
  top-level bench, which the change does not touch, so a draw that held this mutant would still count it as a
  survivor there.
- The new monitor checks the rule as the specification states it, on the RTL at the bench's clock. It reads two
  internal signals of glm_solver (``recip_request`` and ``recip_granted``), so a renaming of them breaks the
  bench's build, not its verdict.
