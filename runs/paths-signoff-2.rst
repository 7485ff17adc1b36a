Worst paths of sign-off 2
=========================

Sign-off 2 ends SIGNOFF PASS with one worst slack per corner over both clocks. This record splits those figures
by capture clock and lists the ten worst setup paths at the slow corner and the ten worst hold paths at the fast
corner, each with what limits it. ``scripts/timing_tables.py`` writes every table below from the output folder of
the sign-off run and from a short OpenROAD session on the final layout (``scripts/worst_paths.tcl``), run as
``python3 scripts/timing_tables.py SIGNOFF_FOLDER SESSION_FOLDER``. The session took 568 s and 3.0 GB per corner
on one thread.

Slack by clock
--------------

The slacks and endpoint counts come from the sign-off run's ``sta.tsv`` of each mode and corner, which holds the
worst path to every endpoint. An endpoint belongs to the clock that captures it, and a path bounded by a max delay
(the pix_clk and hclk crossings and pix_rst_n) stands in its own row. Register clocks come from the same file and
port clocks from the run's ``effective.sdc``. The file does not name the clock at the SRAM and clock-gate pins, so
those 35 pins take the clock that the OpenROAD session reads there (pix_clk at every one). The script checks that
the worst slack of the rows equals both the file's own worst slack and the one in ``report.json``. No endpoint
fails, so every TNS is zero. The max delay paths have no hold check, because the constraints drop hold between the
clocks and from pix_rst_n.

.. list-table:: Worst slack and total negative slack by capture clock (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Paths
     - Setup WNS
     - Setup TNS
     - Setup endpoints
     - Hold WNS
     - Hold TNS
     - Hold endpoints
   * - func
     - SS
     - pix\_clk
     - +39.0
     - 0.0
     - 45,559
     - +21.5
     - 0.0
     - 45,559
   * - func
     - SS
     - hclk
     - +663.7
     - 0.0
     - 438
     - +34.9
     - 0.0
     - 438
   * - func
     - SS
     - max delay
     - +214.2
     - 0.0
     - 143
     - none
     - none
     - 0
   * - func
     - TT
     - pix\_clk
     - +203.7
     - 0.0
     - 45,559
     - +14.1
     - 0.0
     - 45,559
   * - func
     - TT
     - hclk
     - +853.7
     - 0.0
     - 438
     - +21.0
     - 0.0
     - 438
   * - func
     - TT
     - max delay
     - +317.0
     - 0.0
     - 143
     - none
     - none
     - 0
   * - func
     - FF
     - pix\_clk
     - +275.9
     - 0.0
     - 45,559
     - +8.5
     - 0.0
     - 45,559
   * - func
     - FF
     - hclk
     - +949.9
     - 0.0
     - 438
     - +11.6
     - 0.0
     - 438
   * - func
     - FF
     - max delay
     - +373.6
     - 0.0
     - 143
     - none
     - none
     - 0
   * - shift
     - SS
     - pix\_clk
     - +5,593.3
     - 0.0
     - 45,559
     - +21.5
     - 0.0
     - 45,559
   * - shift
     - SS
     - hclk
     - +5,652.0
     - 0.0
     - 438
     - +34.9
     - 0.0
     - 438
   * - shift
     - SS
     - max delay
     - +9,214.2
     - 0.0
     - 143
     - none
     - none
     - 0
   * - shift
     - TT
     - pix\_clk
     - +5,716.3
     - 0.0
     - 45,559
     - +14.1
     - 0.0
     - 45,559
   * - shift
     - TT
     - hclk
     - +5,747.6
     - 0.0
     - 438
     - +21.0
     - 0.0
     - 438
   * - shift
     - TT
     - max delay
     - +9,317.0
     - 0.0
     - 143
     - none
     - none
     - 0
   * - shift
     - FF
     - pix\_clk
     - +5,788.5
     - 0.0
     - 45,559
     - +8.5
     - 0.0
     - 45,559
   * - shift
     - FF
     - hclk
     - +5,800.5
     - 0.0
     - 438
     - +11.6
     - 0.0
     - 438
   * - shift
     - FF
     - max delay
     - +9,373.6
     - 0.0
     - 143
     - none
     - none
     - 0

Hold is the same in both modes, because the worst hold paths are scan links, which both modes time.

How a path is classified
------------------------

The sign-off report gives every endpoint's slack and startpoint, but its ``setup.rpt`` and ``hold.rpt`` show only
five paths per group and no input pins, so wire and cell delays cannot be told apart there. The OpenROAD session
reads the final DEF with the sign-off run's SPEF of the corner, the corner's libraries and the func mode SDC, and
reports the ten worst paths of every group with their input pins. The script takes the ten worst endpoints from
``sta.tsv`` and fails unless the session reports a path between the same start and end whose slack is within
0.5 ps of the sign-off figure. All 20 paths agree to within 0.5 ps, so the slacks below are the sign-off's and the
stages, delays and skews are the session's.

Each path is given the first class that fits:

#. SRAM arc, if a pin of the SRAM macro is on the data path.
#. Clock, if the skew that works against the check is more than a third of the slack that ideal clocks would give
   (for setup a launch later than the capture, for hold a capture later than the launch, less the reconvergence
   credit in both cases).
#. Wire, if the net delays add up to more than half of the data path.
#. Logic depth otherwise.

The wire figure is the delay from each driver to its load as the report gives it. The wire's capacitance
shows up in the driving cell's delay and is not counted, so the wire class only catches long resistive nets.

Ten worst setup paths, func at SS
---------------------------------

Names are the sign-off report's. The stage count includes the launching register, and the data path runs from
the launching clock pin to the endpoint.

.. list-table:: Ten worst setup paths, func at SS
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Stages
     - Data path (ps)
     - Wire (ps)
     - Skew against (ps)
     - Limit
   * - 1
     - u\_pixel\_in.beat\_data[115]$\_DFF\_P\_/QN
     - u\_product\_gen.product\_high[1][14][14]$\_DFF\_P\_/D
     - +39.0
     - 20
     - 843.6
     - 2.4 (0%)
     - +58.4
     - clock
   * - 2
     - u\_window\_comb.g\_lane[0].operand\_y[1]$\_DFF\_P\_/QN
     - u\_window\_comb.g\_lane[0].u\_lane.product\_low[18]$\_DFF\_P\_/D
     - +41.3
     - 25
     - 889.3
     - 3.3 (0%)
     - +5.6
     - logic depth
   * - 3
     - u\_solver.g\_context[2].u\_context.u\_fused.add\_sum[101]$\_DFF\_P\_/QN
     - u\_solver.g\_context[2].u\_context.u\_fused.norm\_rest\_low$\_DFF\_P\_/D
     - +44.0
     - 32
     - 899.8
     - 2.1 (0%)
     - +2.0
     - logic depth
   * - 4
     - u\_pixel\_in.beat\_data[33]$\_DFF\_P\_/QN
     - u\_product\_gen.product\_low[1][11][14]$\_DFF\_P\_/D
     - +44.3
     - 18
     - 835.9
     - 14.3 (2%)
     - +61.1
     - clock
   * - 5
     - u\_solver.g\_context[0].u\_context.fused\_d[25]$\_DFF\_P\_/QN
     - u\_solver.g\_context[0].u\_context.u\_fused.mul\_product[1][39]$\_DFF\_P\_/D
     - +45.4
     - 25
     - 890.0
     - 7.5 (1%)
     - +18.8
     - logic depth
   * - 6
     - u\_pixel\_in.beat\_data[41]$\_DFF\_P\_/QN
     - u\_product\_gen.product\_low[0][2][14]$\_DFF\_P\_/D
     - +46.1
     - 24
     - 836.3
     - 6.5 (1%)
     - +59.3
     - clock
   * - 7
     - u\_window\_comb.g\_lane[1].u\_lane.product\_high[2]$\_DFF\_P\_/QN
     - u\_window\_comb.g\_lane[1].u\_lane.magnitude[38]$\_DFF\_P\_/D
     - +46.2
     - 37
     - 879.5
     - 4.1 (0%)
     - +13.3
     - logic depth
   * - 8
     - u\_pixel\_in.beat\_data[101]$\_DFF\_P\_/QN
     - u\_product\_gen.product\_low[0][11][14]$\_DFF\_P\_/D
     - +47.3
     - 20
     - 832.1
     - 3.1 (0%)
     - +59.1
     - clock
   * - 9
     - u\_solver.g\_context[2].u\_context.fused\_a[24]$\_DFF\_P\_/QN
     - u\_solver.g\_context[2].u\_context.u\_fused.mul\_sticky[2]$\_DFF\_P\_/D
     - +48.2
     - 30
     - 882.0
     - 3.3 (0%)
     - +15.5
     - logic depth
   * - 10
     - u\_solver.g\_context[1].u\_context.u\_fused.add\_sum[100]$\_DFF\_P\_/QN
     - u\_solver.g\_context[1].u\_context.u\_fused.norm\_rest\_low$\_DFF\_P\_/D
     - +49.7
     - 31
     - 890.7
     - 2.1 (0%)
     - +0.4
     - logic depth

Four paths are limited by the clock. Each runs from a pixel-input beat register into the product generator, and
the pixel input's gated branch reaches its registers about 60 ps after the product generator's branch reaches
its own (0.334 against 0.272 ns for path 8). This is the pix_clk skew of 62.6 ps that the clock report leaves
open. The next change is to balance the gated branches in the clock tree stage, so that the pixel input's
registers no longer lag the product generator's. That would return most of the 58 to 61 ps to these four paths,
and the worst setup path would then be path 2, a logic depth path at +41.3 ps.

The other six are limited by logic depth. These are the full-adder carry chains of the window combiner's lanes and
the adder and normalization logic of the solver's fused unit, with 25 to 37 stages and about 890 ps of data path
each. The RTL is frozen, so the next change stays in the layout: a setup repair pass that may move these cones to
SLVT (10.1% of the cells are SLVT against the 35% allowed) and upsize the carry chain's cells. A pipeline stage or
a faster adder in the RTL would follow only if a later run showed negative slack here.

No path in the ten is limited by wire or by an SRAM arc. The first path through an SRAM ranks 15th at +50.5 ps
(``u_block_bank.u_bank1_sram2.u_macro/rd_out[168]`` to ``u_block_bank.rmw_field[20][27]``). For that class the
next change is a slow-corner timing view of the SRAM, since the present figures come from the typical view with a
10% derate. For a wire path it would be a placement constraint that keeps its driver near its loads or a buffer
on the long net.

Ten worst hold paths, func at FF
--------------------------------

.. list-table:: Ten worst hold paths, func at FF
   :header-rows: 1

   * - #
     - Startpoint
     - Endpoint
     - Slack (ps)
     - Stages
     - Data path (ps)
     - Wire (ps)
     - Skew against (ps)
     - Limit
   * - 1
     - u\_solver.g\_context[2].u\_context.u\_fused.add\_sum[101]$\_DFF\_P\_/QN
     - u\_solver.g\_context[2].u\_context.u\_fused.align\_term[2][92]$\_DFF\_P\_/SI
     - +8.5
     - 1
     - 26.9
     - 0.4 (1%)
     - +1.2
     - logic depth
   * - 2
     - u\_product\_gen.product\_line[2]$\_DFF\_P\_/QN
     - u\_pixel\_in.in\_line\_start$\_SDFF\_PP0\_/SI
     - +8.7
     - 2
     - 55.5
     - 0.2 (0%)
     - +30.6
     - clock
   * - 3
     - u\_coef\_out.coef\_data[2]$\_DFFE\_PP\_/QN
     - u\_coef\_out.g\_entry[5].stored\_entry[66]$\_DFF\_P\_/SI
     - +8.8
     - 1
     - 37.2
     - 0.1 (0%)
     - +14.2
     - clock
   * - 4
     - u\_product\_gen.term\_products[59]$\_DFF\_P\_/QN
     - u\_pixel\_in.in\_data[8]$\_DFF\_P\_/SI
     - +9.2
     - 1
     - 52.2
     - 1.1 (2%)
     - +29.8
     - clock
   * - 5
     - u\_solver.g\_context[2].u\_context.fused\_e[19]$\_DFF\_P\_/QN
     - u\_solver.g\_context[2].u\_context.u\_fused.tag\_pipe[4][2]$\_DFF\_P\_/SI
     - +9.5
     - 1
     - 26.3
     - 0.1 (0%)
     - +1.0
     - logic depth
   * - 6
     - u\_solver.g\_context[0].u\_context.u\_recip.estimate\_quotient[17]$\_DFF\_P\_/QN
     - u\_solver.g\_context[0].u\_context.u\_recip.estimate\_quotient[19]$\_DFF\_P\_/SI
     - +9.7
     - 1
     - 26.3
     - 0.1 (0%)
     - +0.9
     - logic depth
   * - 7
     - u\_solver.g\_context[0].u\_context.fused\_d[0]$\_DFF\_P\_/QN
     - u\_solver.g\_context[0].u\_context.fused\_d[21]$\_DFF\_P\_/SI
     - +9.9
     - 1
     - 26.9
     - 0.1 (0%)
     - +0.7
     - logic depth
   * - 8
     - u\_coef\_out.coef\_data[40]$\_DFFE\_PP\_/QN
     - u\_coef\_out.g\_entry[4].stored\_entry[106]$\_DFF\_P\_/SI
     - +9.9
     - 2
     - 43.5
     - 0.1 (0%)
     - +17.5
     - clock
   * - 9
     - u\_solver.g\_context[0].u\_context.u\_recip.estimate\_significand[1]$\_DFF\_P\_/QN
     - u\_solver.g\_context[0].u\_context.u\_recip.estimate\_significand[8]$\_DFF\_P\_/SI
     - +10.0
     - 1
     - 28.1
     - 0.1 (0%)
     - +1.0
     - logic depth
   * - 10
     - u\_line\_acc.field\_clear[17]$\_DFF\_P\_/QN
     - u\_line\_acc.g\_product[14].total[0]$\_DFFE\_PP\_/SI
     - +10.0
     - 1
     - 27.1
     - 0.5 (2%)
     - +1.4
     - logic depth

Every one of the ten is a scan link into a scan input, so none of them carries data in functional operation. For
hold, logic depth means that the path is too short. Six links run from one flop's output straight to the next
flop's scan input on the same clock leaf, where about 27 ps of clock-to-output must cover the scan input's hold
time (about 9 ps), the 8 ps of uncertainty and about 1 ps of skew. They meet hold by 8.5 ps or more, so nothing
has to change now. If a larger margin is wanted later, the next change is a hold buffer on the links below it.

The four clock paths launch from a gated branch and capture 14 to 31 ps later on another branch. Two of them run
from the product generator's branch into ungated pix_clk leaves at the pixel input, and two run from the
coefficient output's branch into the branches of its entry stores. The next change is the branch balancing named
for setup, which also shortens these links' skew. The chain reordering could also keep each link within one branch.
The first hold path at an SRAM pin ranks 6,937th at +25.3 ps.

What was not checked
--------------------

The per-clock rows cover both modes and all three corners, but the worst paths are those of func at SS for setup
and func at FF for hold only. Shift setup has more than 5.5 ns of slack, and hold is the same in both modes. The
clock at the SRAM and clock-gate pins comes from the OpenROAD session at SS and FF, and the script takes it
for the other corners and for shift as well, because the clock network is the same in every corner and mode. The
session reads the platform's libraries, while the sign-off run reads its own copies of the sequential libraries,
and the slacks still agree to within 0.5 ps on all 20 paths. The same session in the layout tool, on the layout
tool's database, gives path 8 a slack of 36.4 ps against the sign-off's 47.3 ps and leaves path 10 out of its ten
worst. The script rejected that report, so the session runs in OpenROAD, which cannot read that database and reads
the final DEF instead.

The script's checks fail on bad input:

* With a ``sta.tsv`` cut off before its end mark it stops with "no end mark, the file is cut short".
* With one slack changed to ``0.0l4`` it stops with "'0.0l4' is not a number".
* On the layout tool's path report it stops because path 8's slack disagrees with the sign-off's.
* On a clock list without the SRAM clock pins (a first version of the session missed them) it stops with "no
  launch clock for startpoint u_block_bank.u_bank1_sram2.u_macro/rd_out[168]".
