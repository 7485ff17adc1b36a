Bench flat-window interrupt 1: the flat_irq run for release 1.2
===============================================================

Release 1.2 adds bit 4 FLAT to IRQ_STATUS and bit 4 to IRQ_ENABLE (Sardana-GLM interface, Registers and
Interrupts). Release 1.1's RTL and testbench stay as they are. The register change is eco/flat_irq/rtl.patch, the
testbench change is eco/flat_irq/tb.patch, and ``make flat-irq-src`` applies both to a copy in the build folder.
This record covers the testbench patch, the broken copies of the register block that each case of the new run
fails on, and the sign-off command's function checks on the patched copy.

Every run below used that patched copy, or copies of it made outside the repository for the broken versions. The
bench runs were built as ``make bench-x`` builds them (BENCH_RTL_FILES and RUN_BENCH in the Makefile) and the
register unit bench as ``make unit`` builds it, but from the files of the patched copy, in the four-state simulator
with two threads.

The testbench patch
-------------------

check_interrupts, which ten runs call at their end, now expects FLAT whenever the window checker saw a flat window
delivered, and tries IRQ_ENABLE bit 4 alone as it tries the other four. The flat, back_to_back, extremes and
random_ready runs thereby check FLAT set and the others check it clear.

The new cases are the task run_flat_irq, which the regs run calls at its end after a fresh reset of both domains
(see Twelve runs below). It sends a 32-line swath under the reset floor, whose 63 windows are not flat, and then a 48-line
swath under an infinite floor, whose windows are all flat. Its cases are:

a. After the first swath IRQ_STATUS reads 0x1 (SWATH_DONE alone) and irq stays low with IRQ_ENABLE 0x10. After the
   first burst of flat windows it reads 0x10, and irq is high with IRQ_ENABLE 0x10 and low with 0x0F.
b. A write of 0xFFFFFFEF leaves FLAT and irq as they are, and a write of 0x10 clears FLAT and takes irq low within
   two cycles.
c. During the first burst, 200 writes of 0x10 to IRQ_STATUS follow each other in every hclk cycle, with IRQ_ENABLE
   0x10. Every set of FLAT then meets a clear, so the bit is high for one cycle and irq for the cycle after it
   (Sardana-GLM interface, Interrupts). The run counts the cycles of irq high that can only come from a set in a
   written cycle, and needs at least one. It also checks that a flat window was taken after the writes began and
   at least 200 ns before they ended, so that a set had to fall among them.
d. After the second burst, with IRQ_STATUS cleared and IRQ_ENABLE 0x10, pix_rst_n is held low for 40 cycles. From
   the start of the reset, FLAT_WINDOWS and IRQ_STATUS are read in turn in every hclk cycle until the count reads 0
   and FLAT reads 1, which must happen by the 82nd hclk edge after pix_rst_n rises (200 ns, rounded up to the
   edges of both reads). Since both change at the same edge, a read of FLAT set is never followed by the old
   count, and a read of count 0 never by FLAT clear. IRQ_STATUS then holds the bits of the counters that were not
   zero (0x11, FLAT and SWATH_DONE) and irq is high.
e. In the second burst, with IRQ_ENABLE 0x1F and FLAT set, hresetn is held low for three cycles. The read taken at
   the first edge with hresetn high returns IRQ_ENABLE 0, and the reads of IRQ_STATUS taken at edges 2 to 9 return
   0. The ninth edge loads the first counter copy (Sardana-GLM interface, Registers), and FLAT_WINDOWS read at the
   tenth is not 0, so that copy changed the count and set nothing. A second hresetn follows, and the flat windows
   taken after its first copy must set FLAT again.
f. The read of IRQ_ENABLE in case e is the transfer in the first cycle after hresetn. The second hresetn has a
   write of 0x10 to IRQ_ENABLE in its first cycle, which the next transfer must read back and which must later let
   FLAT raise irq. For pix_rst_n, the reads of case d that are taken while it is low and at the first hclk edge
   after it rises must return the old count and FLAT clear.

The run prints:

.. code-block:: text

   flat_irq: 24 irq cycles in 200 writes of 1 to FLAT, 21 flat windows taken inside
   flat_irq: FLAT_WINDOWS read 0 at hclk edge 10 and FLAT at edge 9 after pix_rst_n rose
   flat_irq: 0 errors, 189 windows checked, 0 dropped
   BENCH PASS

So the zero copy landed at the ninth hclk edge after pix_rst_n rose, where FLAT was read set, and the count read
at the eighth was still the old one.

The register unit bench checked a 4-bit IRQ_STATUS and expected no interrupt from FLAT_WINDOWS, so release 1.1's
copy of it fails on the patched RTL (20,627 passed, 15 failed, first ``IRQ_ENABLE keeps bits 3:0: read 00000015``).
The patch widens its register and interrupt models to five bits, adds FLAT_WINDOWS to its single-source case, and
makes its clearing writes 0x1F.

Runs
----

Times are wall times of the four-state simulator, measured beside other work on the machine.

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 bench, patched RTL
     - Patched bench, patched RTL
     - Time, patched bench (s)
   * - workload, idle, resets, slow_consumer
     - pass
     - pass
     - 1.05, 0.23, 0.88, 1.23
   * - ready_low, back_to_back, markers, flat
     - pass
     - pass
     - 0.85, 0.79, 0.91, 0.94
   * - regs, gaps, random_ready, extremes
     - pass
     - pass
     - 0.62, 0.68, 1.14, 0.89
   * - flat_irq
     - no such run
     - pass
     - 0.72
   * - register unit bench
     - 20,627 passed, 15 failed
     - 20,652 passed, 0 failed
     - 1.35

With the first patch, in the sign-off command's bench check (Verilator), flat_irq took 0.62 s and the 13 runs 12.1 s of simulation
together.

Broken copies
-------------

Each copy changes one behaviour of bit 4 in the patched register block. The letter in the first column names the
case that the copy was made for, and the m copies make single changes on the lines that rtl.patch adds, as a mutant
would.

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 12 12

   * - Case
     - Copy
     - First line of flat_irq that fails
     - Release 1.1 bench
     - Other runs of the patched bench that fail
   * - a
     - FLAT follows WINDOWS_DONE instead of FLAT_WINDOWS
     - ``IRQ_STATUS after windows that are not flat: register 010 reads 00000011, expected 00000001``
     - 12 pass
     - workload, slow_consumer, ready_low, markers, gaps
   * - a
     - irq ignores IRQ_ENABLE bit 4
     - ``FLAT set in cycles with a write of 1 to it never reached irq``, then ``IRQ_ENABLE bit 4 with FLAT set:
       irq 0, expected 1``
     - 12 pass
     - back_to_back, flat, random_ready, extremes
   * - a
     - FLAT reaches irq through any bit of IRQ_ENABLE
     - ``IRQ_ENABLE bits 3:0 with FLAT alone set: irq 1, expected 0``
     - back_to_back, flat, random_ready, extremes fail
     - back_to_back, flat, random_ready, extremes
   * - b
     - a write of 1 does not clear FLAT
     - ``FLAT cleared: irq 1, expected 0``
     - 12 pass
     - none
   * - b
     - every write to IRQ_STATUS clears FLAT
     - ``IRQ_STATUS after writing 0 to FLAT: register 010 reads 00000000, expected 00000010``
     - 12 pass
     - none
   * - c
     - a clear of FLAT wins over a set in the same cycle
     - ``FLAT set in cycles with a write of 1 to it never reached irq`` (the only failure)
     - 12 pass
     - none
   * - d
     - FLAT is set only when FLAT_WINDOWS grows
     - ``IRQ_STATUS reads 00000001 after FLAT_WINDOWS 0 or FLAT``
     - 12 pass
     - none
   * - e
     - the first counter copy after hresetn sets FLAT
     - ``IRQ_STATUS reads 00000010 after hclk edge 9 of hresetn high`` (the only failure)
     - 12 pass
     - none
   * - e
     - hresetn leaves FLAT as it was
     - ``IRQ_STATUS reset: register 010 reads 000000X0``, and in case e ``IRQ_STATUS reads 00000010 after hclk
       edge 2 of hresetn high``
     - 12 pass
     - workload, idle, slow_consumer, ready_low, markers, gaps
   * - e
     - hresetn leaves IRQ_ENABLE bit 4 as it was
     - ``IRQ_ENABLE reset: register 00c reads 000000X0``, and in case e ``IRQ_ENABLE reads 00000010 after hclk
       edge 1 of hresetn high``
     - 12 pass
     - none
   * - f
     - IRQ_ENABLE bit 4 takes its reset through a two-stage synchronizer, so it is still held at the edge that ends
       the first transfer after hresetn
     - ``IRQ_ENABLE written in the first cycle after hresetn reads 00000000``
     - 12 pass
     - none
   * - f
     - FLAT is set, if FLAT_WINDOWS is not 0, as soon as the hclk side sees the pix_clk side's reset hold
     - ``IRQ_STATUS reads 00000010 while pix_rst_n is low``, and later ``IRQ_STATUS reads 00000010 in the first
       cycle after pix_rst_n``
     - 12 pass
     - none
   * - f
     - FLAT is set, if FLAT_WINDOWS is not 0, when the hclk side sees that hold released, before the zero copy
     - ``FLAT_WINDOWS reads 0000007e after FLAT_WINDOWS 0 or FLAT`` (the only failure)
     - 12 pass
     - none
   * - m
     - IRQ_ENABLE bit 4 is never written
     - ``IRQ_ENABLE other bits: register 00c reads 0000000f, expected 0000001f``
     - 12 pass
     - back_to_back, flat, random_ready, extremes
   * - m
     - IRQ_ENABLE bit 4 reads 0
     - ``IRQ_ENABLE other bits: register 00c reads 0000000f, expected 0000001f``
     - 12 pass
     - none
   * - m
     - IRQ_STATUS bit 4 reads 0
     - ``IRQ_STATUS after a burst of flat windows: register 010 reads 00000000, expected 00000010``
     - 12 pass
     - back_to_back, flat, random_ready, extremes
   * - m
     - FLAT is never set
     - ``FLAT set in cycles with a write of 1 to it never reached irq``
     - 12 pass
     - back_to_back, flat, random_ready, extremes

Release 1.1's bench passes on 16 of the 17 copies, and the patched bench fails on all of them. The two copies that
keep a bit through hresetn first fail on the unknown start values of the four-state simulator, and case e fails on
them as shown. The X in those lines is the simulator's unknown.

Sign-off function checks
------------------------

``make flat-irq-src`` with both patches in eco/flat_irq, then
``signoff run signoff/sardana_glm_flat_irq.toml --only design,bench,coverage,mutants -j 4 --out OUT``, with a folder
of its own as OUT. The command ran for 8 minutes 43 s:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 25 s
           fail bench/runs: 13 runs (at most 12)
   PASS  bench        17 of 17 items passed, 102 s
   PASS  coverage     3 of 3 items passed, 104 s
   PASS  mutants      2 of 2 items passed, 521 s
           note: survivor 27 (all): .../rtl/glm_fp_fused.sv:77: bit 7 of a constant inverted in 'round_product =
                 {sign, 31'd0};', in the logic of u_solver.g_context[1].u_context.u_fused.product_word
           note: survivor 102 (control): .../rtl/glm_regs_link.sv:48: 'hold | echo' stuck at 0, in the logic of
                 u_ahb_regs.u_pix_link.link_reset
   SIGNOFF FAIL sardana_glm_flat_irq (not signed off): 3 passed; failed: design; not run: lock, gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (signoff-6)
     - Release 1.2 RTL with the patched bench
   * - Mutants, all modules
     - 96.7%
     - 96.667% (29 of 30), survivor 27
   * - Mutants, control logic
     - 95%
     - 95% (19 of 20), survivor 102
   * - Coverage, lines and branches
     - 98.94% and 97.90%
     - 98.946% (1,314 of 1,328) and 97.897% (419 of 428), no line or branch of the register block missed
   * - Bench check
     - pass, 12 runs
     - pass, 13 runs (first patch; 12 with the final one)

The design check fails because the ECO's design file lists release 1.1's twelve runs and flat_irq, and the sign-off
command takes at most twelve. The run list of that file was left as it is, so this item stays failed until the
list is settled, and the function checks are not signed off.

Both survivors lie outside the lines that rtl.patch changes. 27 is the fused unit's constant that the records Bench
mutants 1 and 2 discuss as 25, and 102 is the reset-link mutant of Bench mutants 2, which the top-level bench cannot
see. They stay as they are. The draw puts three mutants in glm_ahb_regs itself (lines 102, 146 and 199 of the
patched file), all caught, and none on the lines of bit 4. The mutant figures therefore say nothing about bit 4,
and the broken copies above are the only evidence for it. A first run of the same command, before the unit
bench's clearing writes became 0x1F, gave the same verdicts, figures and mutant draw.

Twelve runs
-----------

The sign-off command's design check takes at most twelve bench runs, so the first patch, which made flat_irq a
thirteenth run, failed it as shown above. The patch now keeps ``+test=flat_irq`` for use alone, but the ECO's design
file lists release 1.1's twelve runs, and the regs run ends with ``reset_all`` and run_flat_irq. reset_all makes a new
stimulus builder and window checker, so the cases start from the same state as a run of their own. All 17 broken
copies were run again with the regs run of the final patch, and each failed with the first line given in the table
above. On the patched RTL the regs run passed in the four-state simulator, printing the same flat_irq lines and
``regs: 0 errors, 189 windows checked, 0 dropped``.

``make flat-irq-ci`` (the same four function checks and the lock) then passed on the final patch:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 25 s
   PASS  bench        16 of 16 items passed, 109 s
   PASS  coverage     3 of 3 items passed, 111 s
   PASS  mutants      2 of 2 items passed, 525 s
           note: survivor 27 (all): .../rtl/glm_fp_fused.sv:77: bit 7 of a constant inverted ...
           note: survivor 102 (control): .../rtl/glm_regs_link.sv:48: 'hold | echo' stuck at 0 ...

Mutants stayed at 96.7% (29 of 30) and 95% (19 of 20 in control logic), with the same draw and survivors.

Not checked
-----------

* The design check failed on the number of runs with the first patch; it passes with the cases inside the regs run.
* Gate-level runs and every other sign-off check were not run on release 1.2.
* The register unit bench passes on four of the copies (d, the synchronized reset of f and both early sets of f).
  None of its cases takes a counter to zero while the counter's bit is clear, and its first-cycle case writes only
  PIVOT_FLOOR and CTRL. Only the flat_irq cases catch those copies.
* In case c every cycle is a write, so the meetings are seen on irq alone, not in a read of IRQ_STATUS.
* The hclk side learns of a pix_clk reset only through two-stage synchronizers, so we found no copy that differs
  in the first hclk cycle after pix_rst_n rises alone. The copies that set FLAT early fail the first-cycle read or
  the same-edge order instead.
* Case e counts on the first counter copy at the ninth hclk edge, which the interface gives for pix_clk at 1.0 GHz
  only, as the regs run does.
* ID reads 0x474C4D01 in releases 1.0, 1.1 and 1.2, so software cannot tell release 1.2 from the ID register
  (Sardana-GLM interface, Interrupts).
