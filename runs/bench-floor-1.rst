Bench floor steps 1: directed pivot floor cases
===============================================

The flat run used to end with two swaths of the PIVOT pattern whose floors were taken from the model's pivots,
one a step above the smallest pivot of a window of the first window row and one equal to it. Which window, which
of d1, d2 and d3 was the smallest, and which floor bits were set all followed from the seed, and no window had
its pivot one step above the floor.

Fix
---

The two swaths are replaced by two swaths of new patterns, FLOOR_STEPS and FLOOR_STEPS_COMPLEMENT. Within each
pair of block columns the reference channels are 512 + 255 s, with s = +-1 by bit 0 of x, bit 1 of x and bit 0
of the line. The stepped channel of a case takes g s + h q instead, with q = +-1 by bit 3 of x. These patterns are
orthogonal over the pair, so the covariances between reference channels are exactly zero and d1, d2 and d3 are
C11, C22 and C33. The stepped pivot is 2^20 (g^2 + h^2), and each nudged pixel pair (+1 at x and -1 at x + 4,
with bit 2 of x clear) adds exactly 2,048 to it, one FP32 step at that size, without changing a covariance.
Each swath has nine cases on the odd pairs 1 to 17, with filler pairs between them: d1, d2 and d3 in turn, one
step below the floor, at it and one step above it. The seed only sets the noise on the test channels.

.. list-table::
   :header-rows: 1

   * - Swath
     - g, h
     - Nudged pairs at the floor
     - Floor
   * - FLOOR_STEPS
     - 127, 42
     - 257
     - 0x508BCB01
   * - FLOOR_STEPS_COMPLEMENT
     - 127, 123
     - 254
     - 0x50F434FE

The two floors have complementary mantissas (0x0BCB01 and 0x7434FE), so each mantissa bit is set in one floor
and clear in the other. A bit stuck at 0 lowers the floor where it is set and turns the windows one step below
it, and a bit stuck at 1 raises the floor where it is clear and turns the windows at it.

The bench checks that the model gives each stepped pivot its exact value and the intended flat bit, and that the
other two pivots of the window lie above the floor. The window checker then compares the block's beats and
coef_flat with the model as for every other window.

.. code-block:: text

   floor 4fa8fc26, then 508bcb01 and 50f434fe for the stepped pivots
   floor step: floor 508bcb01, window 2, d1 508bcb00 one step below the floor, flat 1
   floor step: floor 508bcb01, window 6, d1 508bcb01 at the floor, flat 0
   floor step: floor 508bcb01, window 10, d1 508bcb02 one step above the floor, flat 0
   ...
   floor step: floor 50f434fe, window 34, d3 50f434ff one step above the floor, flat 0
   flat: 0 errors, 378 windows checked, 0 dropped
   BENCH PASS

Bad input
---------

Copies of the RTL were made in the build folder and the flat run was simulated on them in
place of the RTL in the four-state simulator. Two copies have the pivot compare of glm_solver_ctx off by one
step. The compare is shared by d1 (at load) and by d2 and d3 (at the fused unit's output).

.. list-table::
   :header-rows: 1

   * - Copy
     - Compare
     - Flat run
   * - at the floor counts as below
     - ``value[30:0] <= floor_magnitude``
     - BENCH FAIL, windows 6, 18 and 30 of both stepped swaths flat (and window 26 of the first FLAT swath)
   * - one step below counts as at
     - ``value[30:0] + 31'd1 < floor_magnitude``
     - BENCH FAIL, windows 2, 14 and 26 of both stepped swaths not flat

.. code-block:: text

   ERROR flat cycle 83232: window 6 of swath 5 window row 0 differs: flat 1, expected 0
   ERROR flat cycle 99888: window 6 of swath 6 window row 0 differs: flat 1, expected 0

   ERROR flat cycle 83184: window 2 of swath 5 window row 0 differs: flat 0, expected 1
   ERROR flat cycle 99840: window 2 of swath 6 window row 0 differs: flat 0, expected 1

A third copy forces one bit of the configuration receiver's captured floor to 0 or to 1, for each of the 23
mantissa bits (46 runs, with a copy of the bench that prints every error). Every run failed, and in every run the
stepped swaths alone gave errors: three windows one step below the floor for a bit stuck at 0, and the windows at
and above the floor for a bit stuck at 1, in the swath whose floor had the other value.

.. code-block:: text

   bit 11 stuck at 0: BENCH FAIL , stepped swaths: 3 + 0 windows: window 2 of swath 5;window 14 of swath 5;...
   bit 11 stuck at 1: BENCH FAIL , stepped swaths: 0 + 6 windows: window 6 of swath 6;window 10 of swath 6;...

A first version of this change had a single stepped swath with the floor 0x50FFF201. The sign-off command's
mutant check then let mutant 18 survive (bit 11 of the captured configuration stuck at 0, a bit that this floor
already had clear), which the old seeded floors had caught. The second swath with the complementary floor was
added for that reason.

Run time
--------

The flat run has six swaths, as before. In Verilator, built by the sign-off command's bench check, it took 0.92 s
of CPU time against 1.04 s for the bench of the last commit.

Not checked
-----------

Both floors share the sign and exponent (0xA1), so a stuck exponent or sign bit is not covered by these swaths;
the earlier FLAT swaths with the floors +inf, NaN and -1.0 only partly cover them. No case has two pivots at the
floor at once.
