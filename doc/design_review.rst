Design review
=============

The plan was reviewed before design work by reading the requirements and the plan only, working concrete cases
through it. A second reading of the plan later added three cases. Each fault below was shown with a failing case,
and the specification carries the fix. The last column names the bench run or flow run that covers it, and whether
it passes on the current design (see the README for the run that gave the result).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 32 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A window row's 63 windows (189 beats) leave in about 1,000 cycles. A comparator taking one beat per 40
       cycles, faster than the average window rate, still makes a 16-beat FIFO drop most windows of a swath.
     - high
     - The interface requires the comparator to take a beat at least once in every four cycles while coef_valid
       is high. A slower one loses windows, which are counted and flagged.
     - bench runs workload and slow_consumer (pass)
   * - 2
     - With coef_ready low through a burst, a window after the first expired one was built from a column already
       overwritten by the next block row, and went out unflagged. Back-to-back swaths that restart the bank order
       hit the same case in the other bank.
     - high
     - A deadline monitor on both banks drops the window and the rest of its row at the first overwritten column.
       The bank order continues across swaths.
     - bench runs ready_low and back_to_back (pass)
   * - 3
     - The solver's pace is set by its chain of dependent operations. With three contexts of two windows, a window
       holds its registers about 98 cycles, one window per 16 cycles, and the last windows of a row miss their
       deadline.
     - high
     - The pace (3 L_R + 10 L_F)/(CONTEXTS x WINDOWS) must be 12 cycles or fewer. Planned point 3 x 3 with L_F = 5
       and L_R of 10 or less.
     - solver unit bench (89 cycles alone, 11.2 cycles a window at 3 x 3), bench run workload
       (read_slack_cycles 221) (pass)
   * - 4
     - The first floorplan left 40 x 140 um for the solver and FIFO, two thirds of the cell area, which is 91% to
       104% local density after scan and repair.
     - high
     - Regions are sized from the synthesized area. The west region shrinks and the solver gets about 60 um plus the
       strips above and below slice 2.
     - placement 4 and the floorplan check's density per region, 43% to 53% (pass)
   * - 5
     - A two-flop synchronizer on hresetn keeps the subordinate in reset for the first address phase after AHB
       releases it, so a write is lost or a read returns the reset value.
     - high
     - hresetn is the synchronous reset of the hclk side, used directly. pix_rst_n keeps its synchronizer, and the
       interface states the three ignored beats after it rises.
     - bench run resets (pass)
   * - 6
     - At power-up with pix_valid and coef_ready low, the output group's clock gate stays closed, so its reset never
       acts and coef_valid is unknown.
     - medium
     - The domain's reset is ORed into every gate enable, and enables come only from reset registers.
     - bench run resets and the four-state reset run reset-x on the RTL and the placed netlist (pass)
   * - 7
     - Clock gates that follow pix_valid strand the last window row of a swath through the stage turnaround.
     - medium
     - Each gate follows its own group's pending work. The pix_clk side of the crossings is on an ungated branch.
     - bench run workload, pix_valid low after the last line until every window is out (pass)
   * - 8
     - A pivot floor written for the next swath reaches the previous swath's last windows.
     - medium
     - Each window row carries the floor of the swath that wrote its block rows.
     - bench run back_to_back (pass)
   * - 9
     - With scan_en held at either value, no mode of the flow times and repairs the shift hold paths.
     - medium
     - The flow's own SDC leaves scan_en free, bounded only by the shift period less its input budget. Only the
       sign-off modes hold it.
     - flow constraints leave scan_en free (done), scan shift run through every chain of the routed netlist
       (pass); sign-off's shift mode holds at the fast corner with +8.5 ps (signoff-2, pass)
   * - 10
     - The hclk domain has a few hundred flip-flops against about 800 per pix_clk chain, so 16 chains can't be
       balanced within 5%.
     - medium
     - The 5% balance applies to chains 0 to 14. Chain 15 holds the hclk flip-flops.
     - floorplan check, chains 0 to 14 of 1,472 or 1,473 flops (pass)
   * - 11
     - Second reading. Swath B follows swath A with no gap and a new floor. At 12 cycles a window, the last 20
       windows of A's last row are issued after B's start, and took B's floor.
     - medium
     - The floor is copied once per window row, at the start of the last line of its lower block row.
     - bench run back_to_back (pass)
   * - 12
     - Second reading. Lines at 1.9 MHz start every 526 or 527 cycles, which is not a multiple of 8, so a free-
       running 8-cycle slot frame drifts off the block columns, while a frame restarted at each line can cut off
       the previous line's last write.
     - medium
     - No slot frame. Each column's read-modify-write runs from its own line-sum event with fixed timing and
       priority, and the combiner takes any free cycle.
     - bench run gaps (pass)
   * - 13
     - Second reading. hresetn alone during a configuration copy changes the data and the handshake on one hclk
       edge, and the pix_clk side may capture a mixture.
     - medium
     - The transfer register has no reset and is loaded only while the handshake is idle. After either reset both
       sides return to idle.
     - register unit bench (hresetn during a copy) and the transfer_stable assertion, bench run resets (pass)
