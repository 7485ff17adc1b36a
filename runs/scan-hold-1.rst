Scan hold 1: scan chains reordered after the clock ECO
======================================================

Release 1.0 closed with hold at FF of +6.8 ps in sign-off (record signoff-4), against +10.0 ps on the flow's own
extraction. Eight of its ten worst hold paths were scan links or the link from a scan input, with 9 to 38 ps of
clock skew against them.

Cause
-----

The tree stage orders every chain on the built tree, the latest leaf first, so that no link captures more than
4 ps after it launches (record cts-5). The clock ECO then puts delay cells ahead of the early leaves, and some of
them end later than leaves that launch into them. On route 5's ECO, 178 links captured more than 4 ps late on the
balanced arrivals, the latest by 13.6 ps. The derate adds to this where the two leaves hang below different clock
gates, because their common clock path is then little more than the root. Counted as the timer counts it (late
capture leaf, less early launch leaf, less the pessimism of the common path), 571 links had 20 ps or more of hold
skew, and the worst had 37.6 ps.

Hold repair brings such a link to its 10 ps margin on the flow's extraction, but sign-off's extraction reads the
long clock branches differently. In attempt 5 below, a link with 25 ps of hold skew read 6.2 ps worse in sign-off
than in the flow, while links on one leaf read less than 1 ps worse.

Fix
---

The eco stage (``flow/scripts/clock_eco.tcl``) now reorders the chains after the leaf balancing, before its first
incremental route. Each chain keeps its flops and is cut into runs of flops on one leaf. The links inside a run
stay as they are, since the delay cells sit above the leaf. The runs are put in order again on the new arrivals at
the fast corner. The next run is taken from those within ``SCAN_REORDER_TOLERANCE`` (4 ps) of the latest run left,
and among these from the runs whose hold skew from the last flop is within 4 ps of the least. The run that followed
before stays next if it qualifies, and otherwise the nearest one is taken. A synchronizer's first stage is still
kept off the end of a chain.

A changed link joins the buffers that served the capturing flop's scan input alone (mostly hold buffers) to the net
from which the launching flop fed its old successor. A flop's output keeps the shape of its loads, and the buffers
behind scan_in stay with the port. The wires of every net whose pins changed are destroyed, and those nets are
routed again with the delay cells. Chains 0 to 14 keep 1,472 or 1,473 flops and chain 15 keeps 201.

Hold repair then runs as before on the routed and extracted design. The delay cells that the ECO adds after
repair now come in up to three rounds, because a single cell was short at some endpoints (repair itself finds no
room in the filled rows, RSZ-9913). Two kinds of scan input get more margin in that step. A link with more than
15 ps of hold skew must have a quarter of its skew on top of the 10 ps margin. The first flop of each chain must
have 4 ps more, because the port budgets count from the mean register arrival, and sign-off's extraction put that
mean 3.3 ps (signoff-4) and 3.5 ps (attempt 5) away from the flow's. Both margins come from these two layouts only.

Attempts
--------

All attempts ran the eco stage on route 5's routed database with the flow's settings of release 1.0.

#. Every changed link wired straight to the launching flop's output, the first flop's buffers moving with it:
   hold -32.0 ps on links from scan_in ports, whose buffers had left with the old first flops, and setup -19.9 ps
   on a fused-unit path whose launching flop's output took a new scan load.
#. Buffers and taps as above, the nearest run taken among those within the tolerance of the latest: setup -13.2 ps
   (a combiner register driving a long new link), hold +4.6 ps.
#. Runs chosen by hold skew as above, one delay cell per endpoint: setup +32.6 ps, hold +5.2 ps. One cell was
   short at two endpoints.
#. Fillers removed before repair: repair found room, but resized 95 cells and inserted 497 buffers for 27
   endpoints (hold +10.5 ps). Dropped in favour of rounds of single cells.
#. Rounds of single cells (29 cells): hold +10.0 ps on the flow, +4.9 ps in sign-off. The worst path was the link
   from ``u_window_comb.pair_product[6][19]`` to ``u_block_bank.rmw_field[2][21]`` (hold skew 25.2 ps, +11.1 ps on
   the flow), and the link from scan_in[14] read +6.5 ps.
#. The fix as described, with the larger margins.

.. code-block:: text

   eco figures, final version
   scan_late_links_before 178 (latest capture 13.6 ps after launch, worst hold skew 36.6 ps)
   scan_late_links 0 (latest capture 0.0 ps after launch, worst hold skew 27.6 ps)
   scan_rewired_links 1090
   round_1_rerouted_nets 2555
   routed_scan_late_links 10 (latest capture 5.5 ps after launch, worst hold skew 28.6 ps)
   scan_skewed_links 370
   hold_cells 46
   route_violations 0, antenna_violations 0
   setup_worst_slow_ps 33.2, hold_worst_fast_ps 10.0

Results
-------

Sign-off figures come from ``signoff run --only slack`` on the final DEF of each layout. On the fix, the slack
check passed at every mode and corner (SIGNOFF PARTIAL, as only that check ran), and hold in the shift mode equals
the func mode's at each corner. The link counts on extracted parasitics were taken from the ECO's SPEF with the
same procedures as the eco stage.

.. list-table:: Route 5's ECO against the reordered chains (ps)
   :header-rows: 1

   * - Figure
     - Release 1.0 (signoff-4)
     - Scan hold 1
   * - Links capturing more than 4 ps late, balanced arrivals / ECO's extraction
     - 178 / 184 (latest 14.7)
     - 0 / 10 (latest 5.5)
   * - Links with 20 ps or more of hold skew, worst hold skew
     - 571, 37.6
     - 227, 28.6
   * - Scan links rewired, nets routed again in the first round
     - none, 1,465
     - 1,090, 2,555
   * - Cells added by the ECO's hold repair
     - 12
     - 46
   * - Setup SS / hold FF, flow's extraction
     - +33.5 / +10.0
     - +33.2 / +10.0
   * - Sign-off setup, func SS / TT / FF
     - +39.5 / +240.0 / +297.5
     - +38.3 / +211.6 / +297.4
   * - Sign-off hold, func SS / TT / FF
     - +23.9 / +13.9 / +6.8
     - +23.9 / +13.9 / +9.1
   * - Sign-off setup, shift SS
     - +5,580
     - +5,511
   * - Scan shift through every chain of the final netlist
     - 33 passed, 0 failed
     - 33 passed, 0 failed

.. list-table:: Ten worst hold paths in sign-off, func at FF, after the fix
   :header-rows: 1

   * - #
     - Endpoint (scan input)
     - Launching flop
     - Slack (ps)
     - Flow (ps)
     - Hold skew (ps)
     - Class
   * - 1
     - u\_window\_comb.window\_values[716]
     - u\_window\_comb.g\_lane[2].operand\_sum[0]
     - +9.1
     - +11.0
     - 22.5
     - clock, two clock gates
   * - 2
     - u\_window\_comb.g\_lane[0].u\_lane.product\_sum[2]
     - u\_window\_comb.g\_lane[0].u\_lane.product\_sum[0]
     - +9.8
     - +10.0
     - 0.0
     - logic depth, one leaf
   * - 3
     - u\_solver.g\_context[0].u\_context.fused\_d[13]
     - u\_solver.g\_context[0].u\_context.fused\_b[19]
     - +9.8
     - +10.3
     - 0.0
     - logic depth, one leaf
   * - 4
     - u\_pixel\_in.in\_data[88]
     - u\_pixel\_in.in\_data[102]
     - +9.9
     - +10.6
     - 9.0
     - clock, two leaves of the ungated tree
   * - 5
     - u\_solver.g\_context[2].u\_context.fused\_select\_op[16]
     - u\_solver.g\_context[2].u\_context.fused\_select\_op[5]
     - +10.0
     - +10.2
     - 0.0
     - logic depth, one leaf
   * - 6
     - u\_line\_acc.g\_channel[5].total[7]
     - u\_line\_acc.field\_clear[17]
     - +10.0
     - +10.1
     - 0.0
     - logic depth, one leaf
   * - 7
     - u\_solver.g\_context[2].u\_context.u\_fused.add\_sum[96]
     - u\_solver.g\_context[2].u\_context.u\_fused.add\_sum[101]
     - +10.1
     - +10.2
     - 0.0
     - logic depth, one leaf
   * - 8
     - u\_solver.g\_context[2].u\_context.older[2][1]
     - u\_solver.g\_context[2].u\_context.fused\_pc[1][1]
     - +10.1
     - +10.3
     - 0.0
     - logic depth, one leaf
   * - 9
     - u\_solver.g\_context[2].u\_context.u\_recip.error\_seed[0]
     - u\_solver.g\_context[2].u\_context.u\_recip.seed\_significand[23]
     - +10.1
     - +10.4
     - 0.0
     - logic depth, one leaf
   * - 10
     - u\_solver.g\_context[0].u\_context.u\_recip.seed\_significand[15]
     - u\_solver.g\_context[0].u\_context.u\_recip.seed\_value[4]
     - +10.1
     - +10.4
     - 0.0
     - logic depth, one leaf

All ten are scan links. Eight sit on one leaf and read within 0.5 ps of the flow, which is what the 10 ps margin
gives. The worst link (hold skew 22.5 ps) did not get the larger margin, and the reason was not found. Its skew on
the ECO's first extraction may have been under 15 ps, but that was not checked.

Setup at TT fell by 28.4 ps on the coefficient outputs (worst coef\_data[84]), and the worst shift path now ends
at scan_out[7], whose chain has a new last flop. Both keep large margins, and neither was analysed further.

Not checked
-----------

- Only the slack group of sign-off ran. The whole sign-off, the clock report, equivalence, the four-state reset
  run, idle power, the views and DRC and LVS were not run on this layout. The router left 0 violations and 0
  antenna faults.
- The floorplan and scan check ran on the final database: every scan item passed (chains closed, domains, chain
  ends, balance 1,472 to 1,473 flops). Its region density items fail on any routed database, route 5's ECO
  included, because they count the fillers.
- The margins for skewed links and chain heads rest on two layouts and one extraction each. A later layout can
  read a link worse in sign-off than these margins allow.
