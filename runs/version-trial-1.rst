Version trial 1: version byte 0x02 by metal alone
=================================================

ID[7:0] comes from eight tie pairs (u_ahb_regs.g_version[N].u_pair), and release 1.3 reads 0x474C4D01. Bit 0's net
is on its pair's tie-high and bits 1 to 7 are on their tie-lows. This trial sets the byte to 0x02 on a copy of a final
database without touching a cell. Bit 0's net moves to its tie-low and bit 1's net moves to its tie-high. The moved
nets are routed again and the layout is extracted. We then judge the result with the sign-off command's frozen check
and read ID from the trial's netlist at gate level. This is a trial, not a release, and the database it writes is
not handed off.

What was run
------------

The stage is flow/scripts/version_trial.tcl, run in the layout tool at four threads with VERSION_BYTE=0x02. It
finds the pairs by name and reads each bit's present value from the output that has loads. Before it edits
anything, it stops if a pair is missing, a cell has another master, or a bit has loads on both outputs or on
neither. In each such case the change would need a cell.

For each bit that must change, the stage swaps two nets. The bit's net goes to the other cell's output, and the
single-pin net of that unloaded output goes back to the old driver. dont_touch on the two cells and both nets is
lifted for the edit and then set again. The stage reads the byte back from the new connections and stops if it
differs from VERSION_BYTE. The bit's wire is destroyed inside an incremental global route, and the
detailed router runs with the route stage's own arguments. Fillers and decaps stay in place. After routing, the
stage compares every instance's master, origin, orientation and placement status with the start, and it writes
nothing if any of them differs. It writes the database, DEF, netlist (without taps and fill) and SPEF into its own
folder.

The stage ran on two final databases:

- The development build, from ``make final NUM_CORES=4`` in a copy of the working tree at commit cc5af21 with the
  version pairs and without the spare groups. Here the pairs stand PLACED and up to 23 um apart.
- Release 1.3's final database with the spare groups and its spares.tsv (final DEF sha256 0d9e7ac3...), copied
  into the trial's folder first. Here each pair stands side by side and LOCKED.

The make rules version-trial, version-trial-frozen and version-trial-read ran the three steps. On each database
the second one ran ``signoff run signoff/sardana_glm_version_trial.toml --only frozen`` with its own --out. The
configuration includes the specification's limits and names the SRAM macro, the trial's DEF and a [frozen] table.
That table starts from the final DEF and keeps base_layers, ports, pins, pin_order and outline. It has no except
entry. Last, the gate-level bench tb/version/glm_version_read_tb.sv ran on the trial's netlist
with cell models from the slow corner's Liberty and the SRAM model. It applies both resets, holds scan_en low, makes
one AHB-Lite read of ID at address 0 and compares the result with +expected_id.

Results
-------

Both databases gave the same moves (release 1.3 shown):

.. code-block:: text

   version_trial: byte 0x01 now, 0x02 wanted, 2 bits to move
   version_trial: bit 0, net _029092_ from u_ahb_regs.g_version\[0\].u_pair.u_tie_high to u_ahb_regs.g_version\[0\].u_pair.u_tie_low
   version_trial: bit 1, net _029115_ from u_ahb_regs.g_version\[1\].u_pair.u_tie_low to u_ahb_regs.g_version\[1\].u_pair.u_tie_high
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   router_violations 0
   route_violations 0
   antenna_violations 0

router_violations is the router's own count after its last iteration (detailed_route_num_drvs). route_violations
counts the violation lines of its report, which is the check that the route stage uses. The report was empty. Apart
from the two single-pin nets that changed pins, only _029092_ and _029115_ differ between the start DEF and the
trial DEF. The router's note DRT-9919 (non-default-rule wire written as taper) appears in the flow's own route and
clock ECO stages too. The stage took under 10 s on either database.

Sign-off's frozen check passed on both, with no except entry (release 1.3 shown):

.. code-block:: text

   signoff 1.6d: sardana_glm_version_trial (block, asap7); logs in .../release13/version_trial/frozen
   PASS  frozen       5 of 5 items passed, 156 s
   SIGNOFF PARTIAL sardana_glm_version_trial (not signed off): 1 passed; not run: lock, design, bench, ...

report.json lists base_layers, ports, pins, pin_order and outline each as "0 changes", with cells_added,
cells_removed, cells_resized and cells_moved at 0 and nets_rerouted at 2. The development build gave the same lines
in 186 s, run before the configuration's comment lines were added. Release 1.3 gave them both before and after
that edit. base_layers passed on the first run, so the stage needed no fix.

The gate-level read returned the new ID on both trial netlists:

.. code-block:: text

   VERSION READ PASS: ID reads 474c4d02

The bench was seen to fail on a bad input. With the untouched final netlist of each database and 0x474C4D02
expected, it printed the line below and exited 1. The same untouched development netlist with 0x474C4D01 expected
passed, and a run without +expected_id failed.

.. code-block:: text

   VERSION READ FAIL: ID reads 474c4d01, expected 474c4d02

The stage's refusal was seen once on each kind of bad input. VERSION_BYTE=0x102 stopped it with "is not a byte". A
copy of the development database with bit 5's tie-low removed stopped it with "refused, a cell would have to
change: bit 5 has no complete tie pair", and no file was written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (release 1.3)
     - Trial (release 1.3)
     - Trial (development build)
   * - ID read at gate level
     - 0x474C4D01
     - 0x474C4D02
     - 0x474C4D02
   * - Cells added, removed, resized, moved (frozen)
     -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (frozen)
     -
     - 2
     - 2
   * - Wire of _029092_ (bit 0)
     - 8.2 um
     - 8.5 um
     - 15.2 um (0.2 um before)
   * - Wire of _029115_ (bit 1)
     - 9.2 um
     - 9.1 um
     - 24.1 um (0.3 um before)
   * - Router violations, report lines, antenna violations
     - 0, 0, 0
     - 0, 0, 0
     - 0, 0, 0

In the release run
------------------

``make signoff`` runs the three steps after the sign-off command. In the release run signoff-9 (a clean clone of
9eb895f, whose final DEF differs from the one above: the spare flops' clock pins are tied low and the tree is new)
they gave the same result as in the candidate run signoff-8:

.. code-block:: text

   version_byte_before 0x01
   version_byte_after 0x02
   rerouted_nets 2 _029092_ _029115_
   router_violations 0
   route_violations 0
   antenna_violations 0
   cells_changed 0
   PASS  frozen       5 of 5 items passed, 159 s
   VERSION READ PASS: ID reads 474c4d02

The frozen check's report gave base_layers, ports, pins, pin_order and outline each "0 changes", cells added,
removed, resized and moved 0, and nets rerouted 2, in both runs.

Not run or not checked
----------------------

The trial's SPEF was written but not used for timing, so no slack is given for the two new routes. Both are tie
nets, and ID's read path starts at a constant. No GDS was written, so DRC and LVS did not run on the trial, and no
sign-off check other than frozen ran. The frozen configuration keeps no wire layers, so the check does not limit
what the router may change in metal. The DEF comparison above shows that the router changed nothing beyond the two
nets. The bench reads ID once after reset, and it makes no other access and no check of other registers.
