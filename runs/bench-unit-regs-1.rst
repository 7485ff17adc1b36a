Bench unit regs 1: the register unit bench against the seventeen broken copies
===============================================================================

The record Bench flat-window interrupt 1 broke the register block in seventeen ways, each copy changing one
behaviour of IRQ_STATUS or IRQ_ENABLE bit 4 (FLAT). The top-level bench's regs run fails on all of them, but the
register unit bench passed on four: the copy that sets FLAT only when FLAT_WINDOWS grows (d), the copy whose
IRQ_ENABLE bit 4 takes its reset through a two-stage synchronizer, and the two copies that set FLAT early around a
pix_clk reset (f). This record extends the unit bench so that it fails on all seventeen.

The copies were made again, outside the repository, from the register block as it stands now, with the version
byte's tie pairs in it. Each of the seventeen edits applies once and unchanged. Every run below was built as
``make unit`` builds the bench (every RTL file, the trace and model packages, the library models and the bench),
with the broken copy in place of the register block, in the four-state simulator with two threads and its
default seed.

Why the four passed
-------------------

The bench already compares IRQ_STATUS and irq with its own model at every hclk edge, and that model follows the
interface exactly (Sardana-GLM interface, Interrupts). The four copies passed because no stimulus reached them.

* A counter only falls when it wraps or when pix_rst_n takes it to zero. The bench wrapped WINDOWS_DROPPED alone,
  and its pix_clk resets all came during traffic, with FLAT already set by earlier flat windows. A missed set of a
  bit that is already set cannot be seen, so d passed.
* For the same reason FLAT, set by traffic, hid the early sets of the f copies, which come while pix_rst_n is low
  or just after it rises, a few cycles before the copy of the zero counts.
* The first-cycle case wrote only PIVOT_FLOOR and CTRL, so a reset that holds IRQ_ENABLE bit 4 one edge longer than
  the others was never written against.

What the bench now checks
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Case
     - Checks
     - Runs
   * - test_wrap_sets
     - Every counter is driven to 0xFFFF, IRQ_STATUS is cleared and read back 0, and then one pix_clk cycle takes
       every counter to 0. The counters must read 0 and IRQ_STATUS 0x1F within the copy limit (200 ns), and the
       edge model must agree at every edge.
     - once, at pix_clk 1.0 ns and hclk 2.506 ns
   * - test_pix_reset_clear
     - After random traffic and at least one flat window, with the counters quiet, IRQ_STATUS is cleared and read
       back 0. pix_rst_n is then held low over 1 to 30 reads of IRQ_STATUS, each of which must return 0. After it
       rises, FLAT_WINDOWS and IRQ_STATUS are read in turn in every hclk cycle until the count reads 0. A read of
       FLAT set must never be followed by a nonzero count, and a count read 0 never by FLAT clear. IRQ_STATUS must
       then hold the bit of every counter that was not zero, and the counters must read 0.
     - 10 rounds at each of the two functional pairs, 5 near the shift period
   * - test_first_cycle
     - Two of its six resets now have a write of IRQ_ENABLE with bit 4 set in the first cycle after hresetn rises,
       and the next transfer must read it back.
     - at each of the two functional pairs

Results
-------

On the real RTL the bench gives 23,049 passed, 0 failed (20,652 before), in 2.35 s of wall time against 1.22 s. It
also passed with seeds 2 to 6 (22,963 to 23,061 checks, 0 failed), and ``make unit`` passed in a copy of the
working tree with every unit bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 15 15 30

   * - Case
     - Copy
     - Old bench
     - New bench
     - New checks that fail
   * - a
     - FLAT follows WINDOWS_DONE
     - 20,646 / 6
     - 23,043 / 6
     - none, the old checks fail as before
   * - a
     - irq ignores IRQ_ENABLE bit 4
     - 20,649 / 3
     - 23,046 / 3
     - none
   * - a
     - FLAT reaches irq through any enable bit
     - 20,651 / 1
     - 23,048 / 1
     - none
   * - b
     - a write of 1 does not clear FLAT
     - 20,645 / 7
     - 22,526 / 523
     - the clears before the wrap and the pix_clk reset, and the reads during the reset
   * - b
     - every write to IRQ_STATUS clears FLAT
     - 20,649 / 3
     - 23,046 / 3
     - none
   * - c
     - a clear wins over a set in the same cycle
     - 20,650 / 2
     - 23,047 / 2
     - none
   * - d
     - FLAT set only when FLAT_WINDOWS grows
     - **20,652 / 0**
     - 22,877 / 172
     - wrap (IRQ_STATUS 0x0F, expected 0x1F), order of the reads after pix_rst_n, IRQ_STATUS after the zero copy
   * - e
     - the first copy after hresetn sets FLAT
     - 20,581 / 71
     - 22,978 / 71
     - none
   * - e
     - hresetn leaves FLAT
     - 20,509 / 143
     - 22,906 / 143
     - none
   * - e
     - hresetn leaves IRQ_ENABLE bit 4
     - 20,650 / 2
     - 23,047 / 2
     - none
   * - f
     - IRQ_ENABLE bit 4 reset through a two-stage synchronizer
     - **20,652 / 0**
     - 23,045 / 4
     - first-cycle write of IRQ_ENABLE, in all four resets that make one
   * - f
     - FLAT set when the hclk side sees the pix_clk side's hold
     - **20,652 / 0**
     - 22,583 / 466
     - reads during the pix_clk reset, order of the reads after it
   * - f
     - FLAT set when the hclk side sees the hold released, before the zero copy
     - **20,652 / 0**
     - 22,991 / 58
     - order of the reads after pix_rst_n (a nonzero FLAT_WINDOWS after FLAT read set)
   * - m
     - IRQ_ENABLE bit 4 never written
     - 20,640 / 12
     - 23,033 / 16
     - first-cycle write of IRQ_ENABLE
   * - m
     - IRQ_ENABLE bit 4 reads 0
     - 20,643 / 9
     - 23,036 / 13
     - first-cycle write of IRQ_ENABLE
   * - m
     - IRQ_STATUS bit 4 reads 0
     - 20,651 / 1
     - 22,877 / 172
     - wrap, order of the reads, IRQ_STATUS after the zero copy
   * - m
     - FLAT never set
     - 20,647 / 5
     - 22,873 / 176
     - wrap, order of the reads, IRQ_STATUS after the zero copy

Counts are passed / failed. Every copy exits 1 with the new bench. The edge model's own lines also fail on d and on
both early sets (``IRQ_STATUS 0f, model 1f`` in the wrap, ``IRQ_STATUS 10, model 00`` around the pix_clk reset), so
each of the four is caught twice. For example, d gives:

.. code-block:: text

   FAIL at 91065534: IRQ_STATUS 0f, model 1f
   FAIL at 91269873: IRQ_STATUS after every counter wrapped from 0xFFFF to 0: read 0000000f at 010, expected 0000001f
   FAIL at 512483365: IRQ_STATUS reads 0000000f after FLAT_WINDOWS read 0

We ran the four copies that the old bench missed with seeds 2 to 6 as well, and each failed with every seed (172
or 173 checks for d, 4 for the synchronized reset, 423 to 472 and 57 to 60 for the two early sets).

Not checked
-----------

* No copy of the seventeen is still missed.
* The bench was run in the four-state simulator only. It was not built in Verilator, which ``make unit`` does not
  use.
* test_wrap_sets runs at the functional clocks only. At the other two clock pairs the wraps are not repeated,
  because the counters would need another 65,535 pulses each.
* The order check after a pix_clk reset reads in every hclk cycle, so an early set shorter than one read pair could
  pass it. The edge model still compares IRQ_STATUS at every edge.
* Every copy breaks bit 4. The new cases check bits 0 to 3 on the wrap and after the pix_clk reset too, but no
  copy of those bits was run.
