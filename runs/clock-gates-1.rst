Clock gates 1: the root gates' enables and the reset term
========================================================

Release 1.3's tree stage started its repair at 45 failing endpoints, the worst the solver's clock gate enable
(u_solver.u_clock_gate.u_icg/ENA, -74.4 ps). On the sources with CONFIG_DONE folded in (commit 82d0b86) and release
1.3's flow, the first tree gave 60 failing endpoints, and ``make gate-enables`` (scripts/gate_enables.tcl) with the
path reports read the cause. After electrical repair the worst path was:

.. code-block:: text

   u_reset_sync.held$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)        420.8
   u_reset_sync.held$_DFF_P_/QN                                477.8
   _111052_/Y (AND2x2)                                         519.9
   rebuffer6922 .. rebuffer7921 (7 buffers and inverters)      925.8
   _121819_/Y (AND3x1), _121820_/Y (INVx2), load_slew14798     1106.4
   u_coef_out.u_output_gate.u_icg/ENA (ICGx2_ASAP7_75t_L)      1129.2
   u_coef_out.u_output_gate.u_icg/CLK                          1136.7  (edge 1000)
   uncertainty -30.0, setup -52.5                              slack -71.2 ps

The gate stands with the other group gates under the pix_clk pin, so its edge comes 136.7 ps after the clock
source, while the register that launches the reset sees it at 420.8 ps: the path has 284 ps less than a cycle. The
enable is ``stored || rst``, and the reset term rides the synchronous reset's buffer tree, which reaches every
pix_clk register and takes 590 ps from the flip-flop to the gate. The solver's gate (``any_occupied | result_valid
| window_valid | rst``, -26.6 ps), the line accumulators' (-91.4 ps before electrical repair) and the contexts' gates
failed the same way. Placement had built that reset tree on ideal clocks, on which the gates' enables had a whole
cycle.

Fix
---

The gates stay at the root, where a stopped group takes its whole branch with it, and placement now times their
clock pins 260 ps early (``PLACE_ROOT_GATE_AHEAD``, the gap read above less a little), so that its repair builds
the reset tree and places the enable logic for the clock that the gates will get. Nothing changes after the tree:
sign-off and every later stage time the propagated clock. Leaving the gates where placement put them (trial t2 of
run record Repair plan 1) also cured the enables, but with the shallower tree of that record it overflowed the
global route (x1), and with the old tree it left the skew at 39.2 ps after routing (x3).

.. list-table::
   :header-rows: 1

   * - Figure (tree stage, slow corner, placement estimates)
     - Before
     - After
   * - Worst gate enable slack
     - -71.2 ps (u_coef_out.u_output_gate), 60 endpoints failing
     - +35.3 ps (context 2's gate), after 15 repair buffers
   * - Failing endpoints when the setup repair starts
     - 60, WNS -71.2 ps
     - 235, WNS -64.2 ps, all on data paths (the fused units' multiplier products)
   * - Root gate clock arrival, launching register's
     - 136.7 ps, 420.8 ps
     - 40 to 139 ps, 388.2 ps (the shallower tree)

The endpoints after the fix are data paths that the shallower tree (BUFx8 and BUFx12 only) left with less skew in
their favour; the global route's repair closes them (run record Repair plan 1). The RTL is unchanged.
