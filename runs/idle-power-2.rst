Idle power 2: clock gates counted, SRAM clocks gated
====================================================

The six SRAMs of the block-sum banks ran on the ungated pix_clk branch in release 1.0, so their clock buffers
toggled on every edge while the block was idle. They now run on the bank's own gated clock, and the idle power
check counts clock gates, not leaf buffers, in its line on gates that pass edges while idle. This record covers
both changes, measured on route 5 (the release layout, before) and on a new build of the same flow with the
gated SRAM clocks (after), with the RTL of release 1.0 otherwise.

SRAM clocks on the bank's gate
------------------------------

``glm_block_bank`` instantiates its six ``glm_sram_64x256`` on ``gated_clk``, the output of its work gate
``u_gate``. The gate's enable, which was ``rmw_add | rst`` and covered only the read-modify-write adders, is now
the OR of every condition under which a bank can be enabled:

.. list-table::
   :header-rows: 1

   * - Term
     - Why
   * - ``sum_valid``
     - a line-0 write or the read of a later line's read-modify-write
   * - ``rmw_add``
     - the adders' own capture (unchanged)
   * - ``rmw_write``
     - the write of a later line
   * - ``read_request``
     - a combiner read, granted when no read-modify-write takes the port
   * - ``rst``
     - every register and SRAM sees edges during reset (unchanged)

From the RTL, ``bank_enable`` is ``{2{read_grant}}`` with one bit set by ``port_taken``, where
``read_grant = read_request & ~port_taken`` and ``port_taken = sum_valid | rmw_write``. The OR of both bits is
therefore ``read_request | sum_valid | rmw_write``, which the enable contains. All five terms come from
registers that are reset. The clock gate samples its enable while the clock is low, in the same cycle in which
the SRAM sees ``ce_in``, so the edge that captures an access always passes. An SRAM holds ``rd_out`` over a cycle
without an access, so an edge that the gate holds back changes no output, and the function is bit-exact. The
wider enable also clocks ``rmw_field`` in the cycles of a line sum, a write and a combiner read. The write word
takes ``rmw_field`` only in the ``rmw_write`` cycle, which the ``rmw_add`` edge loaded, so the extra captures are
never used.

Two checks hold this. An assertion in ``glm_block_bank`` requires ``gate_enable`` in every cycle where either
bank is enabled, and the front-end unit bench counts, for each SRAM, the cycles with its enable high and the
edges of its own clock pin in such cycles, which must be equal, and requires that the gate holds edges back.

::

   SRAM clock edges 32655 of 99134, enabled cycles and clocked accesses 11800 11800, 11132 11132, 11132 11132
   102683 passed, 0 failed

With a copy of ``glm_block_bank.sv`` in the build folder (``mutant_gate``) in which ``read_request`` is left out
of the enable, the assertion fired 497 times, the bench read back wrong block sums in 9 block rows and counted
missing SRAM edges, and it exited with 1:

::

   ERROR: ../mutant_gate/glm_block_bank.sv:205: [ProcAssertFail] concurrent assertion failed
   FAIL at cycle 99149: SRAM 0 clocked in 11303 of its 11800 enabled cycles
   102668 passed, 15 failed

Every run of the top-level bench on the RTL (``make bench-x``) passed, 12 of 12, workload included.

Clock tree
----------

The clock tree step now hangs each SRAM below the net that clocks it in the netlist, which is the bank gate's
output, instead of below the ungated pix_clk branch. The first build kept the old tap rule (the taps nearest the
pin among those up to 120 ps ahead of the target). The bank gate's branch has 22 buffers, and only three taps
(the gate's output and the first buffers below it, near the gate at the north edge, up to 200 um from the SRAMs)
arrive ahead of the target. Every SRAM took the same tap and came 46 to 92 ps late:

::

   cts: u_block_bank.u_bank0_sram0.u_macro clock from clknet_2_0_0__023848_, 92.0 ps off its target of 288.8 ps
   cts: u_block_bank.u_bank1_sram1.u_macro clock from clknet_2_0_0__023848_, 46.3 ps off its target of 287.4 ps

The gate's output arrives at 134 ps at SS, and the target is about 289 ps, so the two buffers and the wire must
take at most about 155 ps. With a BUFx4 beside the gate they took about 190 ps to the farthest SRAM (bank 1,
slice 0).
On the clock tree database we tried that path with repeaters and with larger buffers:

.. list-table::
   :header-rows: 1

   * - Path from the gate to u_bank1_sram0 (about 200 um)
     - Arrival at the pin, SS
   * - BUFx4 at the gate, BUFx4 repeater, BUFx8 at the pin
     - 338.8 ps
   * - the same with four stages of BUFx4, BUFx8 or BUFx12
     - 383.3, 344.7, 336.3 ps
   * - BUFx4 at the gate, BUFx8 at the pin
     - 326.7 ps
   * - BUFx12 at the gate, BUFx8 at the pin
     - 300.4 ps

Repeaters add more delay than they save over 200 um, so the step now tries every tap ahead of the target with
every tap buffer size from CTS_SRAM_TAP_BUFFER up the list CTS_BUFFERS. It ranks taps by their arrival plus the
tap-to-pin delay measured on the nearest tap, scores each pair by the distance from the target, doubled when
late because the clock ECO can delay an SRAM clock but not advance it, plus 3 ps for each size step, and moves
tap buffers that share a driver four rows apart (see below for how that turned out). Two SRAMs took a BUFx12, two a BUFx8 and two a BUFx4, and their
leads on the tree's estimate were 55.1 to 76.4 ps. After routing all six were early by 11 to 34 ps, and the
clock ECO delayed them to leads of 51.9 to 57.1 ps.

Results
-------

Before is route 5, after is the new build, both on the flow's extraction. The idle power check ran the
bench's workload and idle runs on each final netlist (``make idle-power`` with IDLE_POWER_DB, IDLE_POWER_NETLIST
and IDLE_POWER_SPEF set to that build). The clock report read the new final database with its parasitics
(``make clock-report``), and the figures of route 5 are those of its own clock report in the release.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 5 (before)
     - SRAM clocks gated (after)
   * - Standard-cell power, workload / idle (TT)
     - 19.972 / 2.148 mW
     - 19.839 / 1.776 mW
   * - Idle against full load (at most 15%)
     - 10.76%
     - 8.95%
   * - Clock group, workload / idle
     - 3.736 / 1.072 mW
     - 3.668 / 0.760 mW
   * - Bank gate, share of pix_clk edges in workload / idle
     - 11.4% / 0.0% (588 registers)
     - 35.6% / 0.0% (588 registers and 6 SRAMs)
   * - Clock gates passing edges while idle
     - 0 of 29
     - 0 of 29
   * - Registers and SRAMs on the ungated pix_clk branch
     - 559
     - 553
   * - SRAM macros, workload / idle (Liberty view, not in the ratio)
     - 17.014 / 16.913 mW
     - 6.627 / 0.773 mW
   * - pix_clk skew, SS / FF (bound 30 ps)
     - 22.7 / 22.5 ps
     - 23.7 / 22.5 ps
   * - pix_clk insertion at SS, least / mean / most
     - 324.7 / 337.3 / 347.3 ps
     - 338.9 / 350.8 / 362.6 ps
   * - pix_clk slew at registers (bound 60 ps)
     - 57.6 ps
     - 61.9 ps (FAIL)
   * - SRAM leads at SS (60 +- 20 ps)
     - 57.8 to 63.5 ps
     - 51.9 to 57.1 ps
   * - SRAM leads at FF (over 0)
     - 40.8 to 43.2 ps
     - 32.3 to 40.9 ps
   * - Worst hold into the SRAM inputs at FF
     - 23.0 to 46.1 ps
     - 24.2 to 52.7 ps
   * - Static drop VDD / VSS (sign-off command, 3 mW per SRAM)
     - 1.71% / 2.62% (signoff-4)
     - 2.24% / 2.62%
   * - Setup WNS SS / hold WNS FF after the clock ECO (flow's extraction)
     - +33.5 / +10.0 ps
     - +28.4 / +10.1 ps
   * - Clock ECO delay cells
     - 1,313
     - 1,375
   * - Bank gate enable, setup at SS / hold at FF
     - not read
     - +206.4 / +225.7 ps

Idle power falls from 10.76% to 8.95% of full load. Most of the gain is in the clock group and in the cells
without a hierarchical name, where the clock tree's buffers sit (top level 1.320 to 0.937 mW idle), which is the
six SRAMs' tap and pin buffers and their wires. The bank's own cells draw 0.371 mW in the workload against 0.177,
since the 588 adder registers now see 35.6% of the edges. The SRAM view charges each macro for every clock edge,
so with the gate closed the macros' idle figure falls from 16.9 to 0.8 mW. That figure rests on the SRAM's
abstract view and stays out of the ratio. The two builds differ in placement and tree as well, since the changed
RTL was synthesized and laid out anew, so a few tenths of a percent of the difference may not come from the gate.

The SRAM leads stay inside their bound at SS and positive at FF, and the macros' hold at FF is no worse. The
skew stays inside its bound.

What failed or was not checked
------------------------------

The clock report failed on one bound. The pix_clk clock slew at the registers reached 61.9 ps against 60 ps, at
the 54 registers of leaf ``clkbuf_leaf_26__023847_`` (a BUFx8 in the combiner pair gate's branch), with 300
register clock pins above 57 ps. That leaf is not on an SRAM path. Route 5 had 57.6 ps, and the new build's tree
differs everywhere because the RTL change was synthesized and placed anew. The tree builder's own slew bound is the
same 60 ps on placement estimates, so the figure is a miss of the build, not yet fixed, and the new build is not
a sign-off candidate until it is.

The static drop was run with the sign-off command on the new final DEF alone (``signoff run`` with ``--only ir``
and a copy of the configuration whose files name the new build), which also ran the workload for its power. It
passed, within the specification's 3% a rail:

::

   ir/VDD.log  Worstcase IR drop: 1.57e-02 V   Percentage drop  : 2.24 %
   ir/VSS.log  Worstcase IR drop: 1.84e-02 V   Percentage drop  : 2.62 %
   PASS  ir           2 of 2 items passed, 2152 s

Release 1.0 (signoff-4) had 1.71% on VDD and 2.62% on VSS. The worst VDD point is now ``clkbuf_0__023851_`` at
137.6, 179.6 um, the root buffer of the product generator's gate in the row of clock gates, and the worst VSS
point lies at 95.5, 54.5 um beside slice 1, as before. The SRAM clock buffers stay well inside the limit: the worst
of them sees 0.694 V on VDD (0.84%, ``sram_clock18804``) and 6.4 mV on VSS (0.91%, ``sram_clock18802``). The rise on
VDD is in the clock gate row, where the BUFx12 and BUFx8 tap buffers now stand beside the bank gate, but the two
builds differ in placement too, so we do not attribute all of it to them. Note that the tap buffers were meant to
stand four rows apart where they share a driver, but their drivers sit in the top rows of the core, so legalization
put the second and third of each group into the same top row (``sram_tap18801`` and ``sram_tap18803`` at
181.17 um beside the gate, ``sram_tap18799`` and ``sram_tap18805`` beside ``clkbuf_0__023848_``). The stagger
should go downward instead; that was not tried.

Not run on the new build: the whole sign-off command, scan shift, the four-state reset run, the views and the
acceptance run on the routed netlist. The equivalence of the placed netlist with the RTL (``make equivalence``)
passed (EQUIVALENT, exit 0), and the gate-level workload run of the idle power check passed on the routed
netlist (189 windows). Both figures of the idle ratio come from zero-delay runs, so glitches are not counted, and
the SRAM's power is the abstract view's.

Gate count line
---------------

The idle power check printed ``91 of 29 gates pass edges while idle``. It counted the leaf clock nets, each under
its driving cell, and after the clock tree every one of them is driven by a buffer, so it counted the 91 leaf
buffers that toggled in the idle run, all on ungated branches, against the 29 clock gates. The check now traces each register's clock net up through the
tree's buffers to its clock gate or clock port, and lists each clock gate with the registers below it and the
share of pix_clk edges at its output in both runs, then the ungated ports. Two verdicts follow. Every gate's
output must take its activity from the VCD (a gate that the dump does not reach can't be judged), and no gate may
pass edges in the idle run. A register clock net that can't be traced to a gate or port fails the check too. The
idle power verdict is unchanged.

On route 5 the check gave:

::

   u_block_bank.u_gate.u_icg (ICGx2_ASAP7_75t_L)                        588     11.4%      0.0%
   pix_clk (port, ungated)                                              559    100.0%    100.0%
   ok   gate_activity 29 of 29 clock gate outputs from the VCD
   ok   open_gates   0 of 29 clock gates pass edges while idle
   ok   idle_power   idle 2.148 mW against workload 19.972 mW, 10.76% (at most 15%)
   8 passed, 0 failed

As a bad input we copied route 5's netlist into the build folder (``idle_bad_gate``) with the enable of
``u_window_comb.u_values_gate.u_icg`` tied high, ran the idle bench on it and ran the check on route 5's
database with that idle VCD and the original workload VCD. The check failed and exited with 1:

::

   u_window_comb.u_values_gate.u_icg (ICGx2_ASAP7_75t_L)                768      4.5%    100.0%
   FAIL open_gates   1 of 29 clock gates pass edges while idle (u_window_comb.u_values_gate.u_icg)
   FAIL idle_power   idle 3.817 mW against workload 19.972 mW, 19.11% (at most 15%)
   6 passed, 2 failed
