Bench in four states 1: every run on the RTL
============================================

``make bench-x`` runs each of the twelve bench runs of design.json on the RTL in the four-state simulator, with
the SRAM and clock gate models of tb/models and pix_clk at 1.0 ns. A run passes as the sign-off command judges the
bench: the simulator exits 0 and the last line is BENCH PASS.

Cause
-----

Before the change every run failed, although each printed BENCH PASS. The simulator exits 1 on a failed
assertion, and two of the block's assertions fired at the first pix_clk edge (0.6 ns), before the reset
synchronizer had passed pix_rst_n on:

.. code-block:: text

   ERROR: rtl/glm_window_comb.sv:417: [ProcAssertFail] concurrent assertion failed
          Time: 600  Scope: sardana_glm_tb.dut.u_window_comb
   ERROR: rtl/glm_coef_out.sv:145: [ProcAssertFail] concurrent assertion failed
          Time: 600  Scope: sardana_glm_tb.dut.u_coef_out

Both compare a counter with its bound (``credits <= CREDITS`` and ``count <= DEPTH``) under ``disable iff
(rst)``. At that edge rst and both counters are still unknown, so the assertion is not disabled and the compare
is unknown, which the simulator counts as a failure. Verilator starts every register at a known value, so the
sign-off command's runs never met this.

Fix
---

An assertion change only, for this failing test: both assertions are now disabled while rst is anything but a
known 0.

.. code-block:: diff

   -  assert property (@(posedge clk) disable iff (rst) credits <= CREDIT_WIDTH'(CREDITS));
   +  // Off while rst is high or still unknown before the first reset
   +  assert property (@(posedge clk) disable iff (rst !== 1'b0) credits <= CREDIT_WIDTH'(CREDITS));

   -  assert property (@(posedge clk) disable iff (rst) count <= COUNT_WIDTH'(DEPTH));
   +  // Off while rst is high or still unknown before the first reset
   +  assert property (@(posedge clk) disable iff (rst !== 1'b0) count <= COUNT_WIDTH'(DEPTH));

The other assertions of the block stayed quiet in every run, so they were left as they are.

Results
-------

Times are the simulator's wall time for each run, with two threads, measured beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
     - Time after (s)
   * - workload
     - fail (exit 1, two assertions)
     - pass
     - 0.86
   * - idle
     - fail
     - pass
     - 0.25
   * - resets
     - fail
     - pass
     - 0.77
   * - slow_consumer
     - fail
     - pass
     - 1.34
   * - ready_low
     - fail
     - pass
     - 0.59
   * - back_to_back
     - fail
     - pass
     - 0.73
   * - markers
     - fail
     - pass
     - 0.70
   * - flat
     - fail
     - pass
     - 0.80
   * - regs
     - fail
     - pass
     - 0.69
   * - gaps
     - fail
     - pass
     - 0.58
   * - random_ready
     - fail
     - pass
     - 0.91
   * - extremes
     - fail
     - pass
     - 0.89

The target printed 12 passed, 0 failed and took 9.8 s, with the later bench changes in place (the directed floor
swaths, the first-copy reads and the gated-clock check, which this target compiles in). The workload run gave the
same figures as in Verilator (window_cycles 128, read_slack_cycles 239, 189 windows checked, none dropped).

Bad input
---------

With ``RTL_FILES`` naming a copy of the RTL in which context 1's clock gate enable is held high (the copy of the
mutant record, bench-mutants-1), the target failed the two runs that watch the gated clocks and exited with an
error:

.. code-block:: text

   bench_x/workload fail 1.18 s
   bench_x/idle fail 0.28 s
   ...
   10 passed, 2 failed

Not checked
-----------

The runs start the bench's own variables as the simulator does, not from random values, and judge nothing that
only a netlist would show. The gate-level runs of the bench stay with the sign-off command.
