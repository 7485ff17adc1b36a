Bench mutants 2: survivors 102, 25 and 30, and the floor's sign and exponent
============================================================================

The sign-off command's mutant check on release 1.0 left three mutants alive for which the record Bench mutants 1
had either no test or only an argument: 102 of the control draw, in the reset link of the register block, and 25
and 30 of the full draw, in the fused unit and in the solver's reciprocal operand read. This record gives 102 a
directed case in the register unit bench, runs the equivalence checker on 25 and 30, and extends the floor cases
of the solver unit bench to the floor's sign and exponent.

Every run below used a copy of the RTL of the release commit in ``build/mutants/rtl_1.0``. The mutated and
faulty copies were made there too, never in ``rtl/``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - 102 in the register unit bench
     - fails only through the capture-window monitor: 19,020 passed, 1 failed
     - the directed case fails in all 108 of its resets: 20,514 passed, 128 failed
   * - Register unit bench on the design
     - 19,021 passed, 0 failed
     - 20,642 passed, 0 failed
   * - 25
     - argument, no proof
     - fused unit alone: not equivalent, as the argument expects. Context: undecided in 1,151 s. Argument stands,
       unproved
   * - 30
     - argument, no proof
     - context alone: not equivalent, on load sequences that the solver never makes. Solver with the mutant in
       context 1: undecided in 1,149 s. Argument stands, unproved
   * - Floor fault copies that the solver unit bench lets pass
     - 4 of 19
     - 0 of 19
   * - Solver unit bench on the design
     - 811 passed, 0 failed
     - 889 passed, 0 failed

The sign-off command's own figures do not move. Its mutant check runs the top-level bench, which is locked, so
102, 25 and 30 still count as survivors there (95% of the control draw, 90% of the full draw).

Mutant 102: the pix_clk side's link reset taken from seen alone
---------------------------------------------------------------

The mutant drops hold and echo from the pix_clk side's link reset, so that side follows only the hclk side's hold.
After a reset of the hclk side nothing changes, because the pix_clk side's own hold and echo are low then. After a
pix_clk reset alone, however, seen stays low, and the pix_clk side leaves its link reset one pix_clk edge after
the reset instead of waiting until the hclk side has seen its hold and the release. Its counter sender then
reloads the transfer register while the hclk side may still be capturing the copy that was in flight, and its
configuration receiver may take a copy that the hclk side is about to withdraw. In RTL simulation the captured
value is still whole, so a check of the copies' values alone cannot see it. On silicon a capture that meets a
reload can take a torn counter set. So some output can change, and the mutant needs a test.

The register unit bench already failed on the mutant before this change, through its monitor of the capture
windows (63 capture-window messages, and the summary check "no capture near a change of its transfer register").
That failure was incidental to random resets, though, so we added two checks:

* A monitor of the link order runs for every pix_clk reset of the bench: the pix_clk side's link reset may fall
  only after the hclk side's seen has risen and fallen again, sampled at the falling edge of hclk.
* A directed case (test_pix_reset_link) raises pix_clk reset for 1, 2 and 3 cycles at each of the first 12
  pix_clk edges of a counter copy, with fresh counts in flight, at each of the three clock settings of the bench.
  After each reset it checks the link order and the capture windows, then the counters and the configuration
  pair.

On the mutated copy every one of the 108 directed resets fails the order check and 18 also fail the window check:

.. code-block:: text

   FAIL at 13317: pix_clk link reset fell before the hclk side saw its hold
   FAIL at 451119917: pix_clk reset of 1 cycles at edge 0 of a counter copy: link released in order
   FAIL at 452173869: counters captured 2052 after a change
   FAIL at 452369917: pix_clk reset of 1 cycles at edge 2 of a counter copy: no capture near a reload
   ...
   FAIL at 2627954961: pix_clk link reset released only after the hclk side saw the hold and its release
   20514 passed, 128 failed

The count comes from a copy of the bench in the build folder that prints every failure, since the bench prints
the first 40. On the design the bench passes with 68,368 counter captures (62,500 before).

Mutants 25 and 30: equivalence proofs
-------------------------------------

The equivalence checker proves a netlist against a reference of the RTL. To compare two RTL versions, the job
synthesizes the mutated copy into the candidate netlist, writes the design's RTL as the reference, and proves the
candidate from reset, module by module, with registers matched by behaviour rather than by name. A mutant is given
as a patch: a file, the text replaced and its new text, and the job stops if the text does not occur exactly once.
When the RTL changes, the patch text must be updated to match the new RTL, and the proof can then be rerun:

.. code-block:: text

   make -f tools/mutant_proof.mk BUILD_DIR=build/mutants NUM_CORES=4 \
     MUTANT_RTL_DIR=build/mutants/rtl_1.0 mutant-proofs

Each proof has a wall budget of 1,200 s, and only a pass counts as a proof. The target mutant-context-30 holds
test_enable low. The run with free inputs was the same target with ``CONTEXT_CONSTANTS=`` on the command line, and
both folders were renamed after their runs. A control run with a patch that only adds an end label to
glm_solver_ctx proves the unchanged context in 23 s. So the context can be proved within the budget, and a failure
of the other runs comes from the mutant. The checker's verdict lines are kept with the tools' log excerpts.

.. list-table::
   :header-rows: 1

   * - Run
     - Top, mutant
     - Inputs held
     - Verdict
     - Time
   * - context-control
     - glm_solver_ctx, end label only
     - test_enable 0
     - equivalent
     - 23 s
   * - fused-25
     - glm_fp_fused, mutant 25
     - none
     - not equivalent, result bit 7
     - 58 s
   * - context-25
     - glm_solver_ctx, mutant 25 in its fused unit
     - test_enable 0
     - undecided, budget used up, no trace found that reaches a difference
     - 1,151 s
   * - context-30-free
     - glm_solver_ctx, mutant 30
     - none
     - not equivalent, read_data bit 65 at frame 196
     - 364 s
   * - context-30-held
     - glm_solver_ctx, mutant 30
     - test_enable 0
     - not equivalent, read_data bit 10 at frame 221
     - 428 s
   * - solver-30
     - glm_solver, mutant 30 in context 1 alone
     - test_enable 0
     - undecided, budget used up
     - 1,149 s

For 25 the unit alone differs, as the argument expects, because free operands reach the underflow bypass. A
directed simulation of the two copies of the unit shows it: 1.0 + 2^-70 * 2^-70 - 1.0 * 1.0 gives 0x00000000 in
the design and 0x00000080 in the mutant. The argument rests on the fixed program of a context, where only d3, y3 and
the first o have both a nonzero addend and two products. The proof that counts is therefore the context's, and
that one was undecided.

For 30 the context's witnesses lie outside what the solver drives. The first holds test_enable high in all 90 clock
cycles after reset, which opens every word's clock gate, so each register word takes its write value in every
cycle. That is scan shift, where scan_en is high (Sardana-GLM interface, Scan). With test_enable held low, the
second witness loads 83 times in 104 cycles, 35 times into several sets at once, and loads a set again within 30
cycles of its previous load, so that a set's program restarts while its results are still in the fused unit. The
solver loads one set at a time, and only a free one, which stays occupied until its three beats have left. The
argument of Bench mutants 1 (r3 is always issued when d3 is at the fused unit's output, so its operand is
forwarded) holds only under that order. The proof in the solver, where the order is built in, was undecided.

The mutant in the sign-off draw changes one compare in context 1 alone. The patch for 30 therefore inverts the
compare of set 2 for r3's source only, and in the solver run only where a new parameter, set for context 1,
enables it. That reading of the mutant follows the record Bench mutants 1 (the mutant adds set 2's d3 register to
another set's operand and leaves it out of set 2's). It is not checked against the mutant check's own netlist.

Floor sign and exponent in the solver unit bench
------------------------------------------------

The solver unit bench compared the floor with a pivot only through floors equal to a pivot or one step above it,
which differ from the pivot in the mantissa alone. The new case sends windows without cross terms (C21, C31 and
C32 are zero), so d1, d2 and d3 are exactly C11, C22 and C33. One of them is the stepped pivot and the other two
have exponent field 0xF0, above every finite floor of the list. Each stepped pivot, d1, d2 and d3 in turn, is
tried with exponent fields 0x55 and 0xAA and a random mantissa, against 13 floors:

.. list-table::
   :header-rows: 1

   * - Floor
     - Flat
   * - exponent one below the pivot's, mantissa all ones
     - no
   * - equal to the pivot
     - no
   * - same exponent, one step above
     - yes
   * - exponent one above, mantissa zero
     - yes
   * - +inf
     - yes
   * - a random denormal, and the largest denormal
     - no
   * - negative, magnitude one step above the pivot, and negative with the exponent one above
     - no
   * - -inf
     - no
   * - quiet NaN, the NaN next to +inf (0x7F800001), and a negative NaN
     - no

The exponents 0x55 and 0xAA are complements, and each is tried with floors one exponent step below, at and above
it. So every exponent bit of the floor, stuck at 0 or at 1, turns the check of at least one case. The bench first
checks that its reference gives each stepped pivot its exact value and the intended flat bit, then sends the 78
windows through the scoreboard, which names the floor case of any window that differs.

.. code-block:: text

   floor cases: d1 2ae0959f
   ...
   floor cases: d3 552fc2c7
   floor cases: 78 windows
   889 passed, 0 failed

Copies of the RTL in the build folder force one exponent bit of the captured floor (floor_magnitude, bits 23 to
30) to 0 or to 1 where it is loaded, or change the handling of the floor's sign and NaN. Each copy was run with the
bench before and after the change:

.. list-table::
   :header-rows: 1

   * - Copy
     - Before
     - After
     - Floor-case windows in error
   * - exponent bit 0 stuck at 0 / at 1
     - fail (22) / fail (7)
     - fail (26) / fail (11)
     - 4 / 4
   * - bit 1
     - fail (34) / pass
     - fail (40) / fail (6)
     - 6 / 6
   * - bit 2
     - pass / fail (17)
     - fail (4) / fail (21)
     - 4 / 4
   * - bit 3
     - pass / fail (16)
     - fail (4) / fail (20)
     - 4 / 4
   * - bit 4
     - fail (13) / fail (9)
     - fail (17) / fail (13)
     - 4 / 4
   * - bit 5
     - fail (47) / fail (9)
     - fail (51) / fail (13)
     - 4 / 4
   * - bit 6
     - fail (1) / fail (17)
     - fail (5) / fail (21)
     - 4 / 4
   * - bit 7
     - fail (58) / fail (296)
     - fail (62) / fail (316)
     - 4 / 20
   * - floor sign ignored where the floor is decoded (d1 at load and the captured floor)
     - pass
     - fail (18)
     - 18
   * - floor NaN test dropped where the floor is decoded
     - fail (11)
     - fail (23)
     - 12
   * - captured floor taken as the floor's low 31 bits (sign and NaN ignored for d2 and d3)
     - fail (24)
     - fail (56)
     - 32

Numbers in parentheses are the failed counts of the bench. Bits 1 (stuck at 1), 2 and 3 (stuck at 0) and the
floor's sign passed the bench before, because no random floor had the exponent that they turn. For example, bit 3
stuck at 0 now fails on the two floors above the 0xAA pivots:

.. code-block:: text

   ERROR window 865 channel 0: got data 48ad2bea00000000b48f6fc100000000 channel 0 column 21 last 0 flat 0
         expected data 36320ea900000000000000003f800000 channel 0 column 21 last 0 flat 1
         floor case: d2 551dd902, floor 551dd903 (same exponent, one step above), flat 1

The captured floor serves only d2 and d3, and d1 is compared with the decoded floor at load. The exponent-bit
copies therefore show in the d2 and d3 cases, and the sign copy in all three.

Run time
--------

In the four-state simulator (two threads), the register unit bench took 4.0 to 5.4 s against 4.2 s before, and
the solver unit bench 1.2 to 1.3 s against 1.0 to 1.1 s. Both still end with the count line that ``make unit``
reads.

Not checked
-----------

* 25 and 30 have no proof. The proofs that count for their arguments, the context's for 25 and the solver's for
  30, were undecided within the budget, and their arguments stand unproved. No proof for 25 in the solver was run.
* The checker's witnesses for 30 were read for their load and test_enable pattern only, not replayed. A replay in
  the simulator of the fused unit's witness from an earlier run of the same job, from unknown start values, gave
  no difference, so that witness presumably depends on the start values of registers that no reset sets. The
  directed simulation above shows the difference itself.
* The reading of mutant 30 as the compare of set 2 for r3's source alone was not checked against the mutant
  check's netlist.
* The link-order monitor samples internal signals of the register block, so it runs only in RTL simulation. The
  top-level bench, which the mutant check runs, still cannot see 102.
* The floor case uses fixed pivot exponents 0x55 and 0xAA. It does not cover a floor's exponent against other
  pivot exponents, or two pivots at the floor at once.
* The proofs were not rerun on any RTL later than the release.
