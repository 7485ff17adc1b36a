Sign-off 3: route 4, the first closing run, failed on the drop
==============================================================

``make signoff`` on a clean clone of commit 1b8835b, with an empty build folder, built route 4 (synthesis to GDS
with the clock ECO, byte for byte the layout of record clock-1) and ran the whole sign-off command beside the
project's own checks. It took 1 h 35 min for the sign-off command and ended:

::

   FAIL  ir           1 of 2 items passed, 3441 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL sardana_glm (not signed off): 27 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The drop reached 3.28% on VSS and 2.94% on VDD, against 3% a rail (2.24% and 1.77% in signoff-2):

::

   ir/VSS.log  Worstcase IR drop: 2.30e-02 V   Percentage drop  : 3.28 %
   ir/VDD.log  Worstcase IR drop: 2.06e-02 V   Percentage drop  : 2.94 %
   VSS.voltage.csv, worst: 0.022986 sram_clock18660 and sram_clock18657 at 23.33, 110.16 um
   VDD.voltage.csv, worst: 0.679428 sram_clock18662 at 117.99, 121.77 um

Both worst points sit at SRAM clock buffers. Clock tree 6 placed each SRAM's BUFx8 beside the driver of its tap
(record clock-1), so that the long wire to the SRAM stayed off the tap. Two SRAMs took the same tap, and their two
buffers stood together on a short row beside slice 0, each drawing the current of its SRAM's 25 fF pin and wire
there. The fix keeps the wire off the tap and the pin's load beside the pin: each SRAM gets a BUFx4 beside its tap
for the long wire and its BUFx8 beside the clock pin again, where route 3 had it (commit a60fd09, route 5).

Every other check passed, with the figures within 2% of runs/signoff.csv. Setup slack +28.6 ps (func SS), hold
+9.0 ps (FF), power 54.4 mW at TT, 19,907 um2 of cells, 1,166,800 um of wire. The lock check had nothing to compare
in the clean clone, which holds only the project.

The project's own checks on route 4, run by the same target, all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Clock report on extracted parasitics
     - pass: pix_clk skew 29.1 ps SS, 23.1 ps FF; SRAM leads 48.8 to 59.2 ps SS; SRAM hold at FF 14.4 to 45.3 ps
   * - Scan shift, four-state reset run
     - 33 passed; 128 passed
   * - Idle power, SLVT share, floorplan check
     - 10.30% (2.043 of 19.835 mW); 12.3% SLVT; CHECK PASS
   * - Views check, four-state bench, acceptance
     - 20 passed (views-2); 12 passed; 2 passed
