Scan shift 1: every chain of placement 4
========================================

``make scan-shift`` runs the placed netlist (125,371 cells) with scan_en high and both clocks at 100 MHz. The
chains are traced from each scan_in port to its scan_out port through the buffers and inverters that placement
put on the links, and the bench takes each chain's length and polarity from that trace. Each SDFH gives out QN,
so a chain inverts when its flip-flops and inverters together are odd in number. The cells run as zero-delay
models written from the slow-corner Liberty functions into the build folder, and the SRAMs as the bench's
model. The simulator brings no models of the kit's cells. The platform's Verilog models cover the RVT cells
alone, and they take their data through the timing checks, which a run without timing leaves out.

A 32-bit LFSR pattern is shifted into each chain for the longest chain's length plus 256 cycles with both
resets inactive, and then for as long again with pix_rst_n and hresetn held low. Every bit that leaves a chain
must equal the bit that entered it exactly one chain length earlier, inverted where the chain inverts, and none
may be unknown. The bits seen in the second phase entered partly before the resets fell, so the contents also
have to survive the reset edges.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops
     - Inverters on the links
     - Out of scan_out
   * - 0, 1, 3, 5, 7, 9, 11, 13
     - pix_clk
     - 1,472 each
     - 2 to 22
     - true
   * - 2, 4, 6, 8, 10, 12, 14
     - pix_clk
     - 1,473 each
     - 4 to 26
     - inverted
   * - 15
     - hclk
     - 201
     - 2
     - inverted

All 22,288 flip-flops lie on a chain. The run gave 33 passed, 0 failed (16 chains in each phase and the
coverage item). The simulation took 4.4 s and at most 0.7 GB with 3 threads, and the whole target 17 s with the
trace and the cell models.

Bad inputs
----------

Two copies of the placed netlist were changed in the build folder and run with ``SCAN_NETLIST`` set to them.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - SI of u_solver.g_context[0].u_context.u_fused.mul_addend[7] tied to 0
     - 30 passed, 3 failed: the trace ends chain 11 after the flip-flop before it, leaving 1,413 flip-flops on
       no chain, and chain 11 fails in both phases
   * - SE of u_solver.g_context[2].u_context.fused_a[20] tied to 0
     - 31 passed, 2 failed: the trace still finds every chain whole, and the simulation fails chain 10 in both
       phases (241 and 1,195 bits wrong, no length or polarity fits)

The target exited with an error both times.

Limits
------

The models have no delays and both clocks rise together, so the run proves the connections, the polarity and
the clock gates' test enable, not hold on the shift hops. Those are left to sign-off's shift mode.
