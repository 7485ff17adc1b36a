Repair plan 1: repair where it is needed, a shallower tree, and power recovery
=============================================================================

Release 1.3 paid for its new placement in power. We rebuilt release 1.3's flow on the sources with CONFIG_DONE
folded in (commit 82d0b86) to read where the cells went, and then tried the changes below on the same netlist, one
full flow each. Every figure here is the flow's own (slow corner for setup, fast for hold), except where a sign-off
run is named.

The start
---------

The tree stage's setup repair began at 60 failing endpoints, the worst the output stage's clock gate enable
(u_coef_out.u_output_gate.u_icg/ENA, -71.2 ps, run record Clock gates 1). It sized the whole design at once:

.. code-block:: text

   [INFO RSZ-0051] Resized 45926 instances: 12302 up, 0 up match, 5681 down, 27943 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends
   fail: most of these are on paths that met.
   [INFO RSZ-0032] Inserted 2596 hold buffers.

The clock ECO then found the routed leaves 376.2 to 433.6 ps apart, delayed every early leaf to the latest with
3,797 delay cells, and the final layout ended at -32.0 ps, on a scan_out port path whose last flip-flop the ECO's
chain reorder had moved away from the pin.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - t2
     - clock gates left where placement put them
     - tree 387.9 to 409.1 ps, the gate enables no longer worst; first tree repair -56.6 ps
   * - t3
     - tree of BUFx8 and BUFx12 only
     - tree 332.5 to 348.4 ps, 8 to 10 levels (10 to 13), 2,803 buffers (3,035); enables -50.2 ps
   * - x1
     - t2 and t3, setup repair on failing paths only
     - global route overflowed by 2; stopped
   * - x2
     - t3, root gates clocked 260 ps early at placement, failing paths only, ECO to the median within 20 ps
     - 263 delay cells; final +15.8 ps; clock report 358.1 to 388.5 ps, skew 30.4 ps (fails the bound by 0.4)
   * - x3
     - t2 with BUFx4 kept, as x2 otherwise
     - 368 delay cells; final +21.0 ps; skew 39.2 ps, latest 404.6 ps, one SRAM lead 33.5 ps (fails)
   * - x4, x5
     - x2 with the power recovery at global route, margin 15 and 20 ps
     - leakage at SS 0.917 to 0.697 mW, but detailed routing lost 12.5 ps (x4: +15.0 to +2.5 ps), and the ECO
       ended at -12.4 ps
   * - x6
     - recovery after the ECO; late leaf buffers made one size larger
     - skew 36.1 ps and latest register 395.7 ps: the latest leaves are context 1's word gates, which the larger
       buffers slowed through their common parents
   * - x7
     - x6 with margin 20 ps
     - ECO at -69.4 ps on scan_out[10] before recovery, the chain end moved as in the start; recovery kept nothing

Sign-off runs of x2 and x3 (power, slack and clocks only, not a sign-off) read:

.. code-block:: text

   x2: setup_slack_ns=0.02799 hold_slack_ns=0.009326 power_mw=42.435 clock_power_mw=3.342
       leakage_power_mw=0.921 (0.773 of it the SRAMs') clock_skew_ns=0.0261
   x3: setup +27.8 ps, power_mw=42.069, clock_power_mw=3.267, leakage_power_mw=0.914

against the flow's last extraction of +15.8 and +21.0 ps, gaps of 12.2 and 6.8 ps.

Setup repair on the failing paths alone
---------------------------------------

On the tree of x2, before repair (-64.2 ps on the fused units' multipliers), four settings of the setup repair were
run on the same database:

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells changed
     - Worst slack
   * - tool's default
     - 21,762 resized
     - met
   * - moves limited to Vt, size, buffer, unbuffer and swap
     - 11,503 Vt, 5,404 sized, 1,274 buffers, 1,542 removed
     - +31.9 ps
   * - phases WNS and TNS
     - 11,434 Vt, 5,711 sized, 1,175 buffers, 525 other, 1,847 removed
     - +32.5 ps
   * - failing paths alone, within reach
     - 18 buffers
     - -43.7 ps

On placement estimates the targeted repair did almost nothing. On the global route's parasitics the same setting
closed the same paths with 557 Vt swaps, 96 resizes and 30 buffers (x2). The flow keeps the targeted setting at
every step, and the tree step's record names the paths that it leaves: the fused units' multiplier products.

Power recovery
--------------

The layout tool's power recovery (repair_timing -recover_power, 100 and 50 percent, with and without the margin and
the targeted setting) changed no cell on x2's global route. Giving spare slack to area and power in setup repair
swapped 1,836 Vt and resized 1,386 cells and raised the leakage from 1.69 to 1.78 mW at SS. The flow's own recovery
(flow/scripts/power_recovery.tcl) on the same database:

.. code-block:: text

   power_recovery: above 150 ps 9275 swapped, 0 taken back, worst slack 17.3 ps
   power_recovery: above 80 ps 5372 swapped, 5 taken back, worst slack 15.5 ps
   power_recovery: above 50 ps 4024 swapped, 107 taken back, worst slack 15.0 ps
   power_recovery: above 35 ps 2314 swapped, 659 taken back, worst slack 15.0 ps
   LEAK before slow 1.69e-03    LEAK after slow 1.47e-03

A first version took back only the swaps on failing paths and ended at -4.5 ps: a swap also changes the cell's
input load, which slows its driver on another path. It now also takes back swaps whose driver lies under the
margin, and a round that still fails is taken back whole. Moved to global route it cost 12 ps in detailed routing
(x4), so it runs after the clock ECO on extracted parasitics.

What followed
-------------

The flow took t3's tree, x2's placement timing of the root gates, the targeted repair at each step with a margin
of 20 ps, the recovery after the ECO, and an ECO target of the median or 20 ps before the latest leaf. The ECO
also keeps the runs at each chain's ends in place, so that the scan_in and scan_out links keep their wires. The
results of that flow are in the release's sign-off record.
