Idle power 1: placement 4 at TT
===============================

``make idle-power`` compares the standard-cell power of the block with pix_valid low against its power at full
load, as the specification's idle power target asks (at most 15%). The placed netlist (placement 4 settings,
125,371 cells) is run with the top-level testbench in four states, with zero-delay cell models written from the
Liberty functions and the bench's own SRAM model. The simulator dumps a VCD of each whole run, and the power
script reads each one only between the run's FIGURE lines:

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Bench result
     - Simulation
   * - workload (64 lines back to back, coef_ready one beat in four)
     - 528 to 34,073 ns
     - BENCH PASS, 189 windows matched, FIGURE window_cycles 128
     - 129 s, VCD 1.8 GB
   * - idle (configured and enabled, pix_valid low)
     - 528 to 4,528 ns
     - BENCH PASS, no window delivered
     - 1.5 s

Power is computed on the placed database at TT (LVT, RVT and SLVT libraries at 0.7 V and 25 C, and the SRAM's
single view) with placement parasitics. Every one of the 566,673 pins takes its activity from the VCD, clock pins
included, so the figures below are gate-level, not estimates from RTL activity.

Results
-------

.. list-table::
   :header-rows: 1

   * - Standard-cell power (mW)
     - Workload
     - Idle
   * - internal
     - 9.636
     - 0.803
   * - switching
     - 6.530
     - 0.010
   * - leakage
     - 0.148
     - 0.162
   * - total
     - 16.315
     - 0.975
   * - of which the clock group (the 29 clock gates)
     - 0.961
     - 0.011
   * - clock port nets, estimate (not in the total)
     - 0.257
     - 0.257
   * - SRAM macros (not in the ratio)
     - 17.002
     - 16.913

The check printed:

::

   ok   idle_power   idle 0.975 mW against workload 16.315 mW, 5.98% (at most 15%)
        with the clock port nets' estimate: 1.232 against 16.572 mW, 7.43%
   5 passed, 0 failed

Idle power is 6.0% of full load, or 7.4% when the estimate for the clock port nets is added to both.

Where idle power goes
---------------------

Every one of the 29 clock gates passes no edge in the idle window, so the gates close as the specification
intends. What remains is the registers that sit on an ungated branch and leakage. Of 22,294 registers, 760 see
clock edges in the idle run: 201 on hclk (the AHB side) and 559 on the ungated pix_clk branch. The largest of
these are the pixel input register (u_pixel_in.in_data, 120 bits), the pix_clk side of the two crossings
(u_ahb_regs, 130 transfer and capture bits), and the combiner's three copies of the pivot floor
(u_window_comb.read_floor, row_floor and window_floor, 96 bits).

.. list-table::
   :header-rows: 1

   * - Instance prefix
     - Workload (mW)
     - Idle (mW)
     - Share of idle
     - Registers clocked in idle
   * - u_ahb_regs
     - 0.314
     - 0.315
     - 32.3%
     - 362 (201 of them on hclk)
   * - u_window_comb
     - 0.452
     - 0.214
     - 22.0%
     - 182
   * - u_pixel_in
     - 0.885
     - 0.181
     - 18.6%
     - 140
   * - top level (synthesized glue without a hierarchical name)
     - 6.707
     - 0.138
     - 14.2%
     - 0
   * - u_line_acc
     - 2.787
     - 0.032
     - 3.3%
     - 24
   * - u_block_bank (standard cells only)
     - 0.190
     - 0.030
     - 3.1%
     - 29
   * - u_coef_out
     - 0.058
     - 0.030
     - 3.1%
     - 18
   * - u_solver
     - 1.588
     - 0.026
     - 2.7%
     - 0
   * - u_reset_sync
     - 0.005
     - 0.005
     - 0.5%
     - 3
   * - u_product_gen
     - 3.330
     - 0.004
     - 0.4%
     - 2

In the workload the gates of the product generator, line accumulators and pixel input pass 97.7% of the pix_clk
edges, the bank gate 11.4%, and the gates of the solver, combiner and coefficient output between 0.1% and 7.7%. Since the
synthesized combinational cells carry no hierarchical name, the top-level row holds most of the datapath's
switching in the workload and most of the leakage in the idle run.

What is not counted
-------------------

The placement has no clock tree, so clock-tree power is only what the placed netlist carries: the clock gates
and the clock pins of the registers. The tool counts no switching power for a net driven by a port, which leaves
out the pix_clk and hclk nets that reach the gates and the ungated registers. We estimate those at 0.257 mW in
both runs from their pin load (483 fF on pix_clk) without wire. The idle run keeps the clocks running for 4,000
pix_clk cycles, not for the milliseconds of a stage turnaround, but the power of a closed gate does not change
with the length of the idle time. The zero-delay run counts no glitches. The SRAM view charges each macro about
2.8 mW at 1 GHz whether it is accessed or not, so its idle figure equals its workload figure. This is an
estimate from the abstract view, and the SRAMs are left out of the ratio.

The check should be repeated on the clock tree database, where the tree's buffers join the clock group.

Bad input
---------

With the bound lowered to 5% in the environment (``IDLE_POWER_MAX_PCT=5 make idle-power``) the same activity
failed the check, the script exited with 1 and make stopped with an error:

::

   FAIL idle_power   idle 0.975 mW against workload 16.315 mW, 5.98% (at most 5%)
        with the clock port nets' estimate: 1.232 against 16.572 mW, 7.43%
   4 passed, 1 failed

Run on a report folder that held the idle VCD and both logs but no workload VCD, the script stopped before it
loaded the design, and exited with 1:

::

   FAIL activity     workload: build/power/idle_power_missing/workload.vcd missing
   ok   bench        idle: the gate-level run passed, window 528 to 4528 ns
   1 passed, 1 failed

First attempts
--------------

The simulator's SAIF lists the nets of each scope, not the pins of the cells. Read into the placed design, it
annotated only 3,521 of the 566,673 pins (the ports and the SRAM pins), so the check reads a VCD with each net's
activity given to its pins. The kit's own Verilog cell models (RVT only, renamed for the other two flavours) gave
the same powers to the third digit, but their internal nets made the workload VCD 9.3 GB and the run 13 minutes.
