Bench config done 1
===================

Release 1.4 adds IRQ_STATUS bit 5 CONFIG_DONE, which is set at the hclk edge after the one at which
STATUS.CONFIG_PENDING falls, with its enable in IRQ_ENABLE bit 5, and raises ID to 0x474C4D02. This run brings the
register block's unit bench and the top-level bench up to that behaviour. The expectations come from the interface
document (Sardana-GLM interface, sections Registers, Interrupts, Configuration done, Configuration timing and
Resets), not from the RTL change. The RTL under test is release 1.4's, taken as it stood before this run.

What changed in the benches
---------------------------

In the top-level bench, the release 1.2 and 1.3 checks that expected bit 5 to read 0 or ID to read 0x474C4D01 now
follow the document. IRQ_ENABLE written with all ones reads 0x3F. IRQ_STATUS after ``configure`` reads 0x21,
because the writes of CTRL and PIVOT_FLOOR set CONFIG_DONE, and after the write of the infinite floor it reads 0x30.
The full clears write 0x3F. The new cases form the test ``config_done``. The sign-off command takes at most twelve
runs and design.json already lists twelve, so the ``regs`` run now ends with a fresh reset and ``config_done``, as
it already did with ``flat_irq``. ``+test=config_done`` still selects the cases alone. The plusargs list is
unchanged.

The new top-level cases run the bus themselves, one transfer in every hclk cycle, and look at ports only. Reading
STATUS in every cycle gives the edge E at which CONFIG_PENDING falls. With IRQ_ENABLE bit 5 alone set, irq must be
low up to E + 1 and high from E + 2 on, which pins the set of CONFIG_DONE to E + 1. With irq off, STATUS and
IRQ_STATUS are read in turn. A read of IRQ_STATUS that follows a read of CONFIG_PENDING high must show CONFIG_DONE
clear, and the one after the first low read must show it set. Where a write changes CTRL.ENABLE, a one-line swath
is started 0.1 ns after the edge at which a read shows the fall. Its first beat reaches pix_clk about a nanosecond
later, and SWATHS must show that the new ENABLE was in force.

In the unit bench, the interrupt model that is compared with IRQ_STATUS and irq at every hclk edge now covers bit
5. It takes CONFIG_PENDING as STATUS reads it (config_dirty or config_in_flight) and sets CONFIG_DONE at the edge
after its fall, with a set winning over a clear. At each set it checks that the pair last written is in force on
cfg_enable and cfg_floor. A set while the pix_clk side is in reset, or within ten hclk cycles after, is left out of
that check, because the race in the document allows it there. Eight tests were added, run at the functional clocks
and again with hclk faster than pix_clk. The older tests that read IRQ_STATUS after a pix_clk reset now expect
CONFIG_DONE where the written pair differs from the reset pair.

Cases
-----

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Case
     - Top-level (``config_done``, inside ``regs``)
     - Unit bench
   * - a. Write of CTRL, and of PIVOT_FLOOR, sets CONFIG_DONE after the fall, irq only with bit 5 enabled
     - Eight rounds, four per register, each after 1 to 8 cycles of reads, half with irq on (exact edge by irq)
       and half with reads in turn. A one-line swath checks the new ENABLE at the fall.
     - ``test_config_done``, 40 random writes, about a third of them repeating the value in force. The every-edge model
       checks the set edge and irq.
   * - Write of the same value counts as a write
     - One round for each register
     - Inside ``test_config_done``
   * - b. Writing 1 clears, writing 0 leaves it
     - Writes of 0xFFFFFFDF and 0x20, with irq and reads. IRQ_ENABLE 0x1F with only CONFIG_DONE set keeps irq low.
     - Every W1C through the model
   * - c. Set and clear in one cycle, the set wins
     - Writes of 0x20 to IRQ_STATUS in each of 70 cycles across a copy give exactly one cycle of irq (three rounds)
     - ``test_config_set_and_clear``, ten copies, each meeting a clear in the model
   * - d. Second write while a copy is in flight
     - PIVOT_FLOOR, then CTRL 1 to 24 cycles later. Where CONFIG_PENDING reads high before the second write, it
       falls once, irq rises at the fall plus two, and the swath sees the new ENABLE.
     - ``test_config_in_flight`` (48 rounds) and ``test_config_write_at_completion`` (12 rounds aimed at the edge
       at which the first copy completes, one CONFIG_DONE each)
   * - e. pix_clk reset alone in mid-traffic
     - Reset for 40 cycles in line 2 of a swath, with ENABLE set, with PIVOT_FLOOR written, and with the reset pair.
       The written pairs give exactly one rise after pix_rst_n falls and one fall after it rises. The reset pair
       gives no rise and no irq. A write during the reset keeps CONFIG_PENDING high until the pair is copied after
       it.
     - ``test_config_pix_reset`` (10 rounds), and the older pix_clk reset tests through the model
   * - pix_clk reset inside a copy's acknowledge
     - Not aimed at, see below
     - ``test_config_pix_reset_race``: the reset comes 1 to 4 pix_clk edges after the acknowledge of a new pair
       rises. CONFIG_PENDING must fall, rise and fall again (two sets) or fall once (one set), and the pair ends in
       force.
   * - f. hresetn alone in mid-traffic
     - hresetn for one and for three edges in line 1 of a swath with CONFIG_DONE set and enabled. Both registers
       read 0 in the first cycles, CONFIG_PENDING stays low and irq low for 120 cycles. hresetn for one edge while a
       write is pending sets nothing.
     - ``test_config_bus_reset`` (12 rounds of 1 to 4 edges, 0 to 6 cycles after a write of CTRL), and
       ``test_bus_reset_in_copy`` through the model
   * - g. Transfer in the first hclk cycle after each reset
     - CTRL and PIVOT_FLOOR written in the first cycle after hresetn (copy held by the reset link, 240 cycles of
       reads), and CTRL in the first cycle after pix_rst_n rises. Each reads back, raises CONFIG_PENDING, and sets
       CONFIG_DONE once.
     - ``test_config_first_cycle`` (8 rounds, both resets), and the pair in force afterwards
   * - h. ID reads 0x474C4D02
     - ``config_done`` and ``regs``
     - ``test_reset_values``, ``test_first_cycle``
   * - Bit 5 read back, bits 31:6 read 0
     - IRQ_ENABLE all ones reads 0x3F, bit 5 alone reads 0x20. Every IRQ_STATUS and IRQ_ENABLE read in the new
       cases is checked for bits 31:6, and every STATUS read for bits 31:2.
     - ``test_read_write``, ``test_config_done``

Results
-------

Both benches pass on release 1.4's RTL. The runs were made on this machine with the simulator of the Makefile's
``unit`` and ``bench-x`` rules, two threads each. The sign-off figures are from ``signoff run
signoff/sardana_glm.toml --only bench,coverage,mutants -j 4`` with its own --out, on the repository with these
benches and release 1.4's RTL.

.. list-table::
   :header-rows: 1

   * - Bench
     - Release 1.3's benches on release 1.4's RTL
     - This run
   * - glm_ahb_regs_tb
     - 22596 passed, 453 failed
     - 51850 passed, 0 failed
   * - ``make bench-x``
     - 11 passed, 1 failed (regs: ``ID: register 000 reads 474c4d02, expected 474c4d01``)
     - 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - ``make unit``, glm_ahb_regs_tb
     - 51850 passed, 0 failed
     - 2.5 s
   * - ``make unit``, the other seven unit benches
     - unchanged, all passing
     - 4.6 s for all eight
   * - ``make bench-x``, twelve runs
     - 12 passed, 0 failed (regs 0.98 s, the longest)
     - 7.4 s together
   * - Sign-off bench (twelve runs in its own build)
     - 16 of 16 items passed. regs ends at 102 us of simulated time (70 us in signoff-9) in 1.42 s, and the
       twelve runs take 13.0 s together.
     - 360 s with the build
   * - Sign-off coverage
     - 3 of 3 items passed
     - 363 s

The unit bench printed:

.. code-block:: text

   Second writes inside the first copy: 13 of 48
   Second writes at the completion of a copy: 11 of 12
   Second writes inside the first copy: 32 of 48
   Second writes at the completion of a copy: 8 of 12
   CONFIG_DONE set 1298 times, 20 of them met a clear, 13 with the reset pair in force after a race.

The first pair of lines is at the functional clocks and the second with hclk faster than pix_clk. The top-level run
printed ``config_done: second write inside the first copy 5 times, after it 19 times``.

The first sign-off bench build failed ``regs`` with ``CTRL write 0: CONFIG_PENDING fell 2 times, expected once``,
although the same run passed in the four-state simulator. The search for edges of CONFIG_PENDING started from an
unknown value, which the sign-off build's two-state simulation sets to 0 or 1 at random, so a first read of 0 could
count as a fall. The search now starts at the first read, and the next build passed.

Failure demonstrations
----------------------

Each break below was made in a scratch copy of the RTL, one at a time, in glm_ahb_regs.sv (the copies and the
script that made them are not kept in the repository). On each copy we ran the unit bench and all thirteen
top-level tests (the twelve runs and ``config_done``). Every break failed the unit bench and both ``config_done``
and ``regs``, and no other top-level run failed, except where the table says so. The message is the first one that
the ``config_done`` run printed.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Case
     - Break
     - First message
   * - a
     - Bit 5 never set
     - ``CTRL write 0: irq 0 in transfer 14, CONFIG_PENDING fell in transfer 12 and irq must rise 2 later``
   * - a
     - Set when CONFIG_PENDING rises
     - ``CTRL write 0: irq 1 in transfer 4, CONFIG_PENDING fell in transfer 12 and irq must rise 2 later``
   * - a
     - Set at the edge of the fall, one edge early
     - ``CTRL write 0: irq 1 in transfer 13, CONFIG_PENDING fell in transfer 12 and irq must rise 2 later``
   * - a
     - Set one edge late
     - ``CTRL write 0: irq 0 in transfer 14, CONFIG_PENDING fell in transfer 12 and irq must rise 2 later``
   * - a
     - irq ignores bit 5
     - ``CTRL write 0: irq 0 in transfer 14, CONFIG_PENDING fell in transfer 12 and irq must rise 2 later``
   * - a
     - irq takes bit 5 as always enabled
     - ``CTRL write 2: irq 1 with IRQ_ENABLE bit 5 clear``. All twelve runs fail, since ``configure`` sets
       CONFIG_DONE in each.
   * - a
     - A write of the same value does not raise CONFIG_PENDING
     - ``CTRL write of the same value: no fall of CONFIG_PENDING started the check swath``
   * - a
     - CONFIG_PENDING without the copy in flight (falls at the load instead of at the acknowledge)
     - ``config_done after the first cycles SWATHS: register 020 reads 00000000, expected 00000001``. The unit
       bench gave ``IRQ_STATUS 20, model 00``.
   * - b
     - Any write to IRQ_STATUS clears bit 5
     - ``CONFIG_DONE with IRQ_ENABLE bit 5 set: irq 0, expected 1``
   * - b
     - Writing 1 leaves bit 5
     - ``PIVOT_FLOOR write 1: CONFIG_DONE before the case: register 010 reads 00000020, expected 00000000``
   * - c
     - A clear wins over a set of bit 5
     - ``set and clear after a CTRL write: irq high for 0 cycles while CONFIG_DONE was written 1 in every cycle,
       expected 1``. The unit bench gave ``IRQ_STATUS 1f, model 3f``.
   * - d
     - A write while a copy is in flight does not raise CONFIG_PENDING
     - ``second write 5 cycles after the first: CONFIG_PENDING reads 0 in the transfer after the second write``.
       The unit bench gave ``CONFIG_DONE set with pair 0 997200c9 in force, 0 114b095b written``.
   * - e
     - A pix_clk reset does not raise CONFIG_PENDING for a written pair
     - ``pix_rst_n with ENABLE set: no fall of CONFIG_PENDING started the check swath``
   * - e
     - A pix_clk reset raises CONFIG_PENDING with the reset pair too
     - ``IRQ_STATUS after both resets: register 010 reads 00000020, expected 00000000``, and three messages of
       ``pix_rst_n with the reset pair``
   * - e
     - A write is dropped while the hclk side sees the pix_clk reset
     - ``CTRL while pix_rst_n is low: CONFIG_PENDING reads 0 after a write while pix_rst_n is low``
   * - f
     - hresetn does not clear bit 5
     - ``IRQ_STATUS after both resets: register 010 reads 000000X0``, then ``hresetn for one edge`` and ``hresetn
       for three edges``
   * - f
     - The last value of CONFIG_PENDING is not reset
     - ``hresetn with a write pending: CONFIG_DONE reads 1 in the first cycle after hresetn``
   * - f
     - The last value of CONFIG_PENDING resets to 1
     - ``IRQ_STATUS after both resets: register 010 reads 00000020, expected 00000000``
   * - g
     - CONFIG_PENDING cleared while the hclk side's link reset is high
     - ``CTRL in the first cycle after hresetn: no fall of CONFIG_PENDING started the check swath``. The unit bench
       gave ``CONFIG_DONE set with pair 1 ff8b91fa in force, 0 6aa908b5 written``.
   * - g
     - CTRL writes ignored while the hclk side's link reset is high
     - ``CTRL in the first cycle after hresetn: ...``, then ``CTRL in the first cycle after pix_rst_n: CTRL reads
       00000000 after the write in the first cycle``. ``resets`` fails too.
   * - h
     - ID left at 0x474C4D01
     - ``ID of release 1.4: register 000 reads 474c4d01, expected 474c4d02``
   * - Bits
     - IRQ_ENABLE bit 5 not stored
     - ``IRQ_ENABLE all ones: register 00c reads 0000001f, expected 0000003f``
   * - Bits
     - IRQ_STATUS read without bit 5
     - ``CTRL write 0: CONFIG_DONE reads 0 at the end, expected 1``
   * - Bits
     - IRQ_STATUS bit 6 reads bit 5
     - ``CTRL write 0: register 010 reads 00000060, bits 31:6 must read 0``

Sign-off mutants
----------------

The sign-off function run (bench, coverage and mutants at four threads, 16 min 47 s) passed all three checks.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 360 s
   PASS  coverage     3 of 3 items passed, 363 s
   PASS  mutants      2 of 2 items passed, 1006 s
   all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 2 set aside)

Coverage reached 98.951 % of lines (1321 of 1335) and 97.917 % of branches (423 of 432), and no line or branch of
glm_ahb_regs.sv is on the uncovered list. The score and the two survivors are the same as in signoff-9:

- survivor 27 (all): rtl/glm_fp_fused.sv:77, bit 7 of a constant inverted in ``round_product = {sign, 31'd0};``
- survivor 102 (control): rtl/glm_regs_link.sv:48, ``hold | echo`` stuck at 0 in u_ahb_regs.u_pix_link.link_reset

Neither lies in the logic that release 1.4 adds. The draw put three mutants into glm_ahb_regs.sv, and all three
were caught: the IRQ_ENABLE write decode inverted (by ``gaps``), bus_reset stuck at 0 (by ``regs``) and a bit of
the read address decode stuck (by ``ready_low``). None landed on irq_status[5], config_pending,
config_pending_last, irq, the read of bit 5 or the version byte, so for that logic the failure demonstrations above
are the evidence.

As a probe, the mutant check ran once more with ``--seed 2`` (its own --out, 11 min 53 s), before a task
argument of the top-level bench was renamed, which changed no behaviour. That draw is not the
sign-off's, and it fails the bar for all mutants:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 712 s
   all      83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its eight survivors are in glm_fp_recip.sv:77, glm_comb_lzc.sv:15, the solver's context queue write address,
glm_fp_fused.sv:220, glm_solver_ctx.sv:438, glm_window_comb.sv:191 and :266, and one in the register block's
crossing: rtl/glm_regs_sender.sv:31, ``~link_reset`` stuck at 1 in u_ahb_regs.u_config_sender.done. That one lets
the configuration sender finish a copy in the first cycle of its link reset, which matters only where the hclk side
learns of a pix_clk reset at the very edge at which a copy completes. No test here aims at that edge. None of the
eight is in the logic that release 1.4 adds, and no bench was changed for them in this run. Its two mutants in
glm_ahb_regs.sv (the IRQ_ENABLE and PIVOT_FLOOR write decodes) were caught by ``gaps`` and ``regs``.

What is not tested
------------------

- The top-level bench does not aim a pix_clk reset at a copy's acknowledge, since it sees ports only and cannot
  tell when the pix_clk side has taken a pair. That race is tested in the unit bench alone, where the reset is
  placed 1 to 4 pix_clk edges after the acknowledge rises. It reached CONFIG_DONE with the reset pair in force 13
  times, and every round ended with the written pair in force, CONFIG_PENDING low and CONFIG_DONE set. The simulation has no
  metastability, so the edge at which the synchronizer first sees the acknowledge is the RTL's.
- The top-level check that the pair is in force when CONFIG_PENDING falls has a resolution of about one
  nanosecond after the fall, plus the pixel path's own latency. A CONFIG_PENDING that falls at the load instead of
  the acknowledge was caught there only where the copy waited for the reset link (the write in the first cycle
  after hresetn). The unit bench checks it at every set.
- The unit bench takes CONFIG_PENDING from the register block's config_dirty and config_in_flight, as STATUS reads
  it. A break of the read path of STATUS itself is caught by the reads of STATUS, not by the model.
- The new unit tests run at the functional clocks and with hclk faster than pix_clk, not at the 10 ns setting.
- No gate-level run of the new cases was made here. The sign-off command runs the top-level bench on the synthesis
  and final netlists, and release 1.4's netlist was not part of this run.
- ``config_done`` is not a run of its own in design.json, because of the twelve-run limit. A failure there shows
  as a failure of ``regs``.
- The sign-off draw of mutants has no mutant in the new logic, and a second draw (seed 2) falls below the bar for
  all mutants with eight survivors outside it, as listed above. Those survivors are left open.
