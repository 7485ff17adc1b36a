Bench mutants 3: the eight survivors of the seed 2 draw
=======================================================

The sign-off command's mutant check was run once more with ``--seed 2``, a probe and not the sign-off's own draw,
on the RTL of release 1.4. The record Bench config done 1 lists eight survivors of that draw and leaves them open.
This record reruns the draw, gives each survivor its exact change, and answers it with a unit test where a unit can
see it. For the others it says why no test can.

The draw
--------

.. code-block:: text

   signoff run signoff/sardana_glm.toml --only mutants --seed 2 -j 3 --out <build>/seed2

   FAIL  mutants      1 of 2 items passed, 1095 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The control draw passed with 17 of 20 caught (bar 14). The eight survivors are the ones that Bench config done 1
lists, at the same places, so the RTL change of release 1.4 in the register block moved none of them. The mutant
list gives their changes:

.. code-block:: text

   8   rtl/glm_fp_recip.sv:77: u_solver.u_recip.seed_product[6] stuck at 1 in '37'h8_0000_0000 - seed_product'
   14  rtl/glm_regs_sender.sv:31: '~link_reset' stuck at 1, in the logic of u_ahb_regs.u_config_sender.done
   20  rtl/glm_comb_lzc.sv:15: u_window_comb.g_lane[0].u_lane.u_lzc.byte_nonzero[2] stuck at 1
   27  bit 1 of a constant inverted in 'memwr_v2', in the logic of u_solver.queue_context (pin ADDR, bit 1 of 4)
   29  rtl/glm_fp_fused.sv:220: u_solver.g_context[2].u_context.u_fused.mul_addend_exponent[3] stuck at 1
   92  rtl/glm_solver_ctx.sv:438: bit 0 of a constant inverted in 'if (load_valid && load_enable[s]) begin',
       in the logic of u_solver.g_context[0].u_context.recip_pc
   94  rtl/glm_window_comb.sv:191: u_pixel_in.window_row_start stuck at 0 in '!window_row_start'
   105 rtl/glm_window_comb.sv:266: u_window_comb.granted stuck at 1 as the condition of 'if (granted) begin'

Two of them needed the mutated netlist that the check writes to be read exactly. In 27 the write port is the reset
write of queue entry 1, so entry 3 is cleared in its place and entry 1 keeps its value through rst. In 92 the
mutant enables the increment port of recip_pc[0] of context 0 in the cycle of a load, and that port is the later
write, so a load of set 0 gives recip_pc + 1 instead of 0.

Each mutant was applied by hand to a copy of ``rtl/`` in the build folder, one copy each. Mutant 20 was kept to
lane 0 through a parameter of the copy. The others were applied to the module, so 29 sits in every fused unit and
92 in set 0 of every context. Every unit bench was run on each copy and on the RTL, with the simulator called as the
Makefile's ``unit`` rule calls it. The copies and the script that made them are not kept in the repository.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 6 28 30 20 16

   * - Mutant
     - Change
     - Unit test
     - Mutated copy
     - RTL
   * - 8
     - e = 1 - m y0 taken 2^-29 low wherever bit 6 of m y0 is 0
     - none can kill it. New sweep of every significand in glm_fp_recip_tb shows the copy correctly rounded
     - 8393676 passed, 0 failed
     - 8393676 passed, 0 failed
   * - 14
     - done of the configuration sender high in the first cycle of its link reset
     - new bench glm_regs_sender_tb: link reset 0 to 4 hclk edges after the acknowledge, no done while the link
       is in reset
     - 2002 passed, 4 failed (``done while the link is in reset``)
     - 1998 passed, 0 failed
   * - 20
     - lane 0 counts 23 leading zeros for every magnitude below 2^16
     - glm_window_comb_tb as it was (row 17 window 18 value 15, row 21 window 0 value 18)
     - 6919 passed, 2 failed before, 7595 passed, 2 failed now
     - 7597 passed, 0 failed
   * - 27
     - queue entry 1 keeps its context through rst
     - glm_solver_tb, new reset with four windows held, then ``result_data`` checked while idle
     - 890 passed, 1 failed
     - 890 passed, 0 failed
   * - 29
     - exponent bit 3 of the addend set where two products cancel exactly
     - glm_fp_fused_tb as it was (product cancellation vectors)
     - 21003 passed, 1197 failed
     - 22200 passed, 0 failed
   * - 92
     - a load of set 0 gives recip_pc + 1 instead of 0
     - none, see below
     - every bench passes
     - every bench passes
   * - 94
     - a request that stands when a new window row is armed is kept for the new row's column 0
     - glm_window_comb_tb, new step 22 and 23: row armed while the grant is held off
     - 7402 passed, 195 failed (``row 22 read column 0 before it was written``)
     - 7597 passed, 0 failed
   * - 105
     - read_window and read_floor load in every cycle instead of at a grant
     - none, see below
     - every bench passes
     - every bench passes

On the RTL every unit bench ends with its count line, as ``make unit`` prints it:

.. code-block:: text

   glm_ahb_regs_tb      51850 passed, 0 failed
   glm_coef_out_tb      73239 passed, 0 failed
   glm_fp_fused_tb      22200 passed, 0 failed
   glm_fp_recip_tb      8393676 passed, 0 failed
   glm_front_end_tb     102683 passed, 0 failed
   glm_model_tb         77 passed, 0 failed
   glm_regs_sender_tb   1998 passed, 0 failed
   glm_solver_tb        890 passed, 0 failed
   glm_window_comb_tb   7597 passed, 0 failed

The reciprocal bench takes 1.3 s with its sweep and the others under 4 s each. The sign-off figures do not move,
since the mutant check runs the top-level bench alone.

The new tests
-------------

**14.** The configuration sender's done must stay low while its link reset is high, because the link reset cuts
off the copy in flight and the copy after the reset is the one that counts (Sardana-GLM interface, Configuration
done). The new bench pairs glm_regs_sender on a 2.5 ns clock with glm_regs_receiver on a 1 ns clock, runs 40 free
copies, then raises the link reset 0 to 4 hclk edges after the acknowledge is first seen, in 30 rounds. With 2 edges
the reset lands on the first cycle of the synchronized acknowledge, the cycle in which the copy would be done. It
checks that done and load stay low in link reset, that load comes only while idle, and that each done closes an open
copy whose value the receiver holds. Four rounds met that cycle, and each failed on the copy.

**27.** A reset of the solver in mid-traffic must leave nothing of the windows before it in its outputs. The new
case sends four windows with result_ready held low, so the queue holds places in more than one context, and raises
rst for three cycles. One window then goes through alone, and for 20 idle cycles after it result_data must be one
of that window's beats. The data register follows the head of the queue while result_valid is low. In the design
the head after the release is context 0, which holds that window. In the copy it is the context that entry 1 held
before the reset, so stale data of that context shows in all 20 cycles.

**94.** Step 22 holds the grant off for its last 30 cycles, while the row has written columns and credits, so its
request stands. Step 23 arms the next row at once and frees the grant one cycle later. In the design the request
falls in the cycle after the new row is armed. In the copy it stays up for column 0 of the new row, which is read
before its line 15 has been written. The bench's own monitor reports the read. A count of rows armed against a
standing request makes sure that the step still does what it is meant to.

**8.** We added a sweep of all 2^23 significands at exponent 127 to the reciprocal bench, after the vectors. Each
result q is checked for correct rounding in exact integer arithmetic: m (2q - 1) < 2^48 < m (2q + 1) for the
operand significand m. The quotient path depends on the fraction bits alone, and the exponent, sign and special
cases never pass through it, so the sweep reaches every value that the mutated subtraction can see. The mutated
copy passes all of it, so its results equal the design's for every operand. The sweep does fail on a bad input.
With bit 10 of m y0 stuck at 1 instead of bit 6 it gives 8389676 passed, 4000 failed, with bit 11 stuck 811,133
misses, and with bits 7 to 9 it passes. The Newton step leaves margin for an error of e about eight times the one
that this mutant adds.

What stays unanswered
---------------------

- **8** changes no output of the reciprocal unit, as the sweep shows. It is an equivalent mutant that the check
  could not prove in its time.
- **92** changes no output of the solver or of the block. A load always goes to a free set. A set is free after
  reset, when recip_pc is RECIP_IDLE (3), or after its window has left. A window leaves only after the fused
  program's last operation, and that one waits for all three reciprocals, so recip_pc is back at RECIP_IDLE then.
  The mutant loads RECIP_IDLE + 1, which wraps to 0, the design's value. Only a load of a set whose reciprocal
  program is still running differs, and glm_solver never makes one. Such a load also lets the old window's
  operations still in the fused unit write the set, so a unit test of the context alone would have no defined
  result to check. This is the same kind of load as the witness of mutant 30 in the record Bench mutants 2. No
  bench tests the context alone.
- **105** changes no output of the combiner. read_window and read_floor are read only by sweep_column and
  sweep_floor, which load on the gated clock in the cycle after a grant and while rst is high. In the cycle after a
  grant both copies hold the value loaded at the grant edge. A load during rst is overwritten after the next grant
  and before window_column and window_floor take it at beat 7. So the only change is extra toggling of 38 flops,
  and with test_enable high (scan shift) the sweep registers. No unit bench can see it.
- **14** cannot happen in the block's RTL simulation. A pix_clk reset raises hold at its first edge, and the
  receiver's link reset follows one edge later, so the acknowledge rises at the latest at the edge that raises hold.
  Both pass through equal synchronizers on hclk, so the hclk side's link reset, one edge after seen, always finds
  the copy already done. Only metastability could let seen resolve an hclk cycle ahead of the acknowledge. Even then
  the mutant shows only with the reset pair written, because a written pair that differs from it sets config_dirty
  at the edge that raises the link reset and keeps CONFIG_PENDING high. It would then let CONFIG_PENDING fall during the link
  reset instead of after the copy that follows the reset. The new unit bench tests the sender's own contract.
  Neither it nor the register bench reaches that window of the block.
- 20 and 29 were already killed by the unit benches. The draw misses them because the top-level bench never gives
  lane 0 a magnitude below 2^16 and never gives context 2 two products that cancel exactly against a nonzero
  addend.
- The unit benches do not count in the sign-off command's mutant check, which runs the locked top-level bench. This
  draw still scores 25 of 30 there, below the bar of 26. The sign-off's own draw (seed 1) is unchanged.
- The new tests were run at the bench clocks only. No gate-level run was made.
