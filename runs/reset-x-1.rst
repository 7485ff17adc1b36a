Reset from unknown 1: RTL and placement 4
=========================================

``make reset-x`` runs three copies of the block side by side in four states, each starting with every register
and SRAM word unknown. The clocks run at 1.0 GHz (pix_clk) and 400 MHz (hclk), and the inputs stay idle
(pix_valid and coef_ready low, hsel low and htrans IDLE, scan_en low). Each reset is held for the interface's
minimum, pix_rst_n for four pix_clk rising edges and hresetn for one hclk rising edge, and each step is followed
by 1 us of watching.

.. list-table::
   :header-rows: 1

   * - Copy
     - Step 0
     - Step 1
     - Step 2
   * - both resets first
     - both resets
     - pix_rst_n alone
     - hresetn alone
   * - pix_rst_n first
     - pix_rst_n alone
     - hresetn alone
     - none
   * - hresetn first
     - hresetn alone
     - pix_rst_n alone
     - none

A pix_clk output (coef_valid, coef_last, coef_channel, coef_window, coef_flat) is watched at every pix_clk
falling edge from the release of the first pix_rst_n pulse on, and an hclk output (hreadyout, hresp, irq) at
every hclk falling edge from the release of the first hresetn pulse on, across every later reset of either side.
Each output in each step is one item, 64 in all. The block's assertions are held off in a copy until its first
pix_clk reset has been released, since before that they judge registers that nothing has set.

Plain Verilog takes a step from 0 to X on a gated clock for a rising edge, so a reset would seem to reach the
registers behind a gate whose enable is unknown. The clock gate model of this run therefore gives no edge while
its latched enable is unknown, on the RTL (the project's model in tb/models, now used by every bench) and on the netlist (the cell models
generated from the Liberty functions, as in the scan shift run).

.. list-table::
   :header-rows: 1

   * - Design
     - Result
     - Simulation time
   * - RTL
     - 64 passed, 0 failed
     - 0.2 s
   * - placed netlist, 125,371 cells a copy
     - 64 passed, 0 failed
     - 1.6 s, 0.53 GB

The target printed 128 passed, 0 failed and took 10 s.

Bad input
---------

A copy of the RTL was made in the build folder in which the enable of the coefficient output's clock gate lost
its OR with rst (``stored`` in place of ``stored || rst`` in glm_coef_out), and the target was run with
``RESET_RTL`` naming it. The FIFO count is reset first, the gate then stays closed through the reset, and the
sideband registers keep their unknown start. The RTL run failed 32 items: coef_last, coef_channel, coef_window
and coef_flat in every step of every copy once its pix_clk side had been reset, while coef_valid, which sits on
the ungated clock, stayed known. The netlist run passed its 64, and the target printed 96 passed, 32 failed and
exited with an error. With the first clock gate model, in which an unknown enable still gave a clock edge, the
same copy had passed all 64 items.
