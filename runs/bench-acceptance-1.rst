Acceptance 1: the full-rate swath on the RTL and the final netlist
==================================================================

The acceptance run of the statement of work is the bench's workload run: one 64-line swath with lines back to
back at 512 cycles, coef_ready high in one cycle of every four, and every one of the 189 windows compared bit for
bit with the reference model. The run prints FIGURE window_cycles only when every window matched and none was
dropped. ``make acceptance`` runs it in the four-state simulator on the RTL (with the gated-clock check of
GLM_WATCH_GATED_CLOCKS) and on the final netlist (``FINAL_NETLIST``, by default the build's final/sardana_glm.v)
with zero-delay cell models written from the slow-corner Liberty functions and the bench's SRAM model. Each run
must exit 0, end with BENCH PASS and print the figure.

Result
------

The netlist was the final netlist of the layout as it stood in the build folder (flow/final, written at 21:56,
128,738 cell instances). The build folder's own part of each path is cut from the lines below.

.. code-block:: text

   scan_cell_models: 245 cells written to acceptance/cells.v
   acceptance/rtl pass 0.63 s
   acceptance/netlist pass 7.61 s
   2 passed, 0 failed

Both runs printed the same lines:

.. code-block:: text

   FIGURE window_cycles 128
   read slack: 192 combiner reads, 128 followed by a write
   FIGURE read_slack_cycles 239
   workload: 0 errors, 189 windows checked, 0 dropped
   BENCH PASS

The target took 18.7 s of wall time in all. The netlist run also compares every beat and the counters, as every
bench run does, and its figures equal those of the RTL run and of the sign-off command's Verilator run.

Bad input
---------

A copy of the final netlist in the build folder has the output buffers of
coef_data[5] and coef_data[6] swapped, which puts bit 5 of x1 on bit 6 and the other way round. The netlist run
failed and the target exited with an error (paths cut as above):

.. code-block:: text

   ERROR workload cycle 16540: window 0 of swath 1 window row 0 differs: flat 0, expected 0
     channel 2 got      x1 b91f25b8 x2 b74f2b58 x3 bf7ff46b o 447f5e6f
     channel 2 expected x1 b91f25d8 x2 b74f2b58 x3 bf7ff46b o 447f5e6f
   workload: 167 errors, 189 windows checked, 0 dropped
   BENCH FAIL workload: window 0 of swath 1 window row 0 differs: flat 0, expected 0
   acceptance/netlist fail 7.88 s
   1 passed, 1 failed

With a netlist path that does not exist, the cell model step stops the target with an error.

Not checked
-----------

The netlist runs without timing, with every register starting unknown. Random starts are left to the sign-off
command's gate-level check. The gated-clock check is not compiled for the netlist run, which prints a note in
its place.
