Bench mutants 1: the four survivors of 30
=========================================

The sign-off command's mutant check on the RTL of the freeze left four of the 30 mutants of its full draw
alive (12, 19, 25 and 30). This record gives what each changes, the test that now shows it where the block's
function can show it, and the argument where no output can change. Mutant numbers are those of the check's own
draw, which this change does not move.

Results
-------

``signoff run signoff/sardana_glm.toml --only design,bench,coverage,mutants -j 4`` on the changed bench:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (signoff-2)
     - After
   * - Mutants, all modules
     - 86.7% (26 of 30), survivors 12, 19, 25, 30
     - 90% (27 of 30), survivors 19, 25, 30
   * - Mutants, control logic
     - 95% (19 of 20), survivor 102
     - 95% (19 of 20), survivor 102
   * - Coverage, lines and branches
     - 99.09% and 98.12%
     - 99.086% (1,301 of 1,313) and 98.122% (418 of 426)
   * - Bench check
     - 16 of 16 items
     - 16 of 16 items, 167 s
   * - Gate-level check (``--only gatesim``, the synthesized and final netlists of the build folder)
     - 24 of 24 items
     - 24 of 24 items, 96 runs, 1,190 s

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 681 s
           note: survivor 19 (all): rtl/glm_clock_gate.sv:9: u_solver.g_context[1].u_context.u_clock_gate.enable
                 stuck at 1 at pin ENA of u_solver.g_context[1].u_context.u_clock_gate.u_icg
           note: survivor 25 (all): rtl/glm_fp_fused.sv:77: bit 7 of a constant inverted in 'round_product = {sign,
                 31'd0};', ...
           note: survivor 30 (all): rtl/glm_solver_ctx.sv:516: 'recip_select_set == SET_BITS'(s)' inverted in
                 'RECIP_DESTINATIONS[r] && recip_select_set == SET_BITS'(s) && recip_source == 5'(r)', ...
           note: survivor 102 (control): rtl/glm_regs_link.sv:48: 'hold | echo' stuck at 0, in the logic of
                 u_ahb_regs.u_pix_link.link_reset

A first run of the check on an earlier version of the floor change also let mutant
18 survive, which the floor record (bench-floor-1) explains; the version above catches it again in the flat run.

Mutant 12: the counter receiver's synchronizer resets to 1
----------------------------------------------------------

The request synchronizer of the counter crossing's receiver (hclk side) takes 1 instead of 0 while its link
reset is high. In the first cycle after the link reset falls, the receiver then captures the sender's transfer
register, which already holds the fresh counts, two hclk edges before the real request arrives. The counts are
the same, so only the time of the first copy after hresetn changes.

The interface document (Sardana-GLM interface, section Registers) now gives that time: with pix_clk at 1.0 GHz, the
first copy is loaded at the ninth hclk rising edge at which hresetn is high. In the RTL the bus side's hold falls at
the third edge, the pix side's view of it falls within 2 ns, the echo falls at the fifth edge and the link reset at
the sixth, and the request then passes the synchronizer at the seventh and eighth edges and is captured at the
ninth. The pix side settles within 2 ns at each step, less than one hclk period, so the edge does not depend on the
phase between the clocks. The regs run now holds hresetn low for one to four cycles, reads SWATHS in every hclk
cycle after it rises, and checks that the count appears after the ninth edge and that every earlier read returns 0.

.. code-block:: text

   first counter copy after hresetn low for 1 cycles: loaded at hclk edge 9
   ...
   first counter copy after hresetn low for 4 cycles: loaded at hclk edge 9

A copy of the RTL in the build folder gives the counter receiver a synchronizer whose q resets
to 1. The regs run fails on it, and the bench before the change passed on it:

.. code-block:: text

   first counter copy after hresetn low for 1 cycles: loaded at hclk edge 7
   ERROR regs cycle 10701: first counter copy after hresetn at hclk edge 7, edge 9 expected
   BENCH FAIL regs: first counter copy after hresetn at hclk edge 7, edge 9 expected

The sign-off command's mutant check now catches it in the regs run. Its gate-level check gave edge 9 in all 32
first-copy checks of its eight regs runs (two netlists, four starts each).

Mutant 19: a context's clock-gate enable stuck on
-------------------------------------------------

The enable of context 1's clock gate is stuck at 1, so the context's registers see every pix_clk edge. The
solver's registers hold their values when no window is loaded, so no output changes, and only power shows it.
The bench now counts the edges of each context's gated clock while no context holds a window: in the idle run
(4,000 cycles) and in the workload run between the bursts (7,257 cycles after each of the first two window rows).
It reaches the clocks by hierarchical reference into the RTL, so the check is compiled only with
GLM_WATCH_GATED_CLOCKS defined, which ``make bench-x`` and the RTL run of ``make acceptance`` do. The sign-off
command's bench, coverage, mutant and gate-level runs leave it undefined (its bench may not reach inside the
design, and its netlists have other names), so its mutant check still counts 19 as a survivor.

A copy of the RTL in the build folder holds context 1's gate enable high. Built with the define, both runs fail
on it, and without the define the idle run passes and prints a note:

.. code-block:: text

   idle: solver context clocks watched for 4000 idle cycles, edges 0 4000 0
   BENCH FAIL idle: idle: context 1 clock had 4000 edges while the context was idle
   between bursts 0 and 1: solver context clocks watched for 7257 idle cycles, edges 0 7257 0
   BENCH FAIL workload: between bursts 0 and 1: context 1 clock had 7257 edges while the context was idle
   NOTE idle: solver context clocks not watched in this build

Mutant 25: the fused unit's underflow word
------------------------------------------

No output changes in any reachable state, by this argument. The constant is the underflow result of round_product,
which rounds one product alone. The mutant sets mantissa bit 7 of that word, whose exponent field stays 0, and keeps
its sign. The word is used only through the bypass, after two terms of an operation cancel exactly, and reaches the
underflow branch only when the remaining product is nonzero and below 2^-126. Of the fixed sequence, only d3, y3 and
the first o have a nonzero addend and two products. Every other operation either has a zero addend, so that the
bypass takes the addend word, or has one product, so that the remaining term is a zero product and gives the word 0.
Each reader of d3, y3 and the first o reads a word with exponent field 0 as a zero of its sign (Sardana-GLM
interface, FP32 arithmetic): the pivot check and the reciprocal for d3, x3 for y3, and the second o for the first o.
A d3 with exponent field 0 also makes the window flat in both versions, so its coefficients are the flat ones. No
coefficient beat, flat bit or counter can therefore differ.

Mutant 30: the r3 operand of set 2 in context 1
-----------------------------------------------

No output changes in any reachable state, by this argument. The inverted compare changes the register-file
part of the reciprocal operand only when the reciprocal stage reads r3's source (d3's register): it adds set 2's
d3 register for another set and leaves it out for set 2. Forwarding then replaces that operand with the fused
unit's output whenever the output holds d3 of the set being read, and r3 is always issued in exactly that cycle.
Its readiness is counted FUSED_LATENCY - 1 cycles after d3's select stage, so that d3 appears at the unit's
output in the operand cycle, and it wins the reciprocal arbitration at once. A request for r2 or r3 only follows
a fused result, of which there is one a cycle, so two such requests never become ready together, and the only
other request that can be ready with it is the r1 request of a set loaded later, which is younger and loses. An
r1 request can wait, but never ahead of an older set. The register-file path for r3 is therefore never used.

A probe in a copy of the RTL in the build folder counted, in ten bench runs, 2,294
reads of r3's operand, all of them forwarded. This supports the argument for the runs made; it is not a proof.

Not checked
-----------

No formal proof was run for 25 or 30; the sign-off command's own proof attempts ended undecided. Survivor 102 of
the control draw (the pix side's link reset taken from seen alone) was not looked at here.
