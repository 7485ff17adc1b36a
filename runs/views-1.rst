Views 1: hand-off views and the views check on route 3
======================================================

``make views NUM_CORES=4`` ran in a build folder of its own on a copy of the final layout of route 3, with the
final stage taken as built (``-o`` on its GDS). It wrote every view and ran the views check in 2 min 39 s at four
threads (abstract and routed netlist 1 s each, each model about 25 s, each mode file 8 s, the check 37 s). The
check ended ``20 passed, 0 failed``.

Cause and fix
-------------

The earlier views copied the mode constraints, which source the sign-off command's SDC procedures by an absolute
path, so an integrator's timer could not read them. Each mode is now read in a session at SS with the final
database and its parasitics, and written out by write_sdc. The mean arrival that those procedures find becomes a
reference pin on the register nearest to it (``u_solver.g_context[1]...`` for pix_clk,
``u_ahb_regs.u_counter_receiver.captured[16]...`` for hclk). The abstract used to obstruct the implant layers and
M8 and M9 over the whole die. It now obstructs M1 to M7 over the die and only the supply metal on M8 and M9. The
routed netlist with taps and fill is a view of its own, and each model says in its header that it rests on the
SRAM's typical view.

A model has no inner pins, so the check sets each reference pin's arrival into the wrapper's numbers. Folded that
way the inputs matched the block to 0.001 ps, but the outputs read up to 10.4 ps worse at SS. The block's own timing
grants the output paths common-path credit between the reference register and the launching register, which no
number at a pin can carry. With the credit turned off in the block (``sta_crpr_enabled 0``) the pix_clk outputs
agreed to within a picosecond and the hclk ports to within 4.1 ps, so the check compares against that and prints
the credit beside it.

Results
-------

::

   ok   read_back        func at slow: 786 port slacks, largest change 0.000 ps (at most 0.01)
   ok   model_timing     slow: 762 port slacks within 5 ps, largest model minus block -4.077 ps (hrdata[0],max), 23 untimed in both
        model_timing     slow: the block's common-path credit, which the model lacks, is at most 10.387 ps (hrdata[0],max)
   ok   pin_plan         0 pin shapes off their edge or layer

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Largest model minus block, pix_clk ports (ps)
     - 0.88
     - 0.82
     - 0.43
   * - Largest model minus block, hclk ports (ps)
     - 4.08
     - 3.68
     - 2.72
   * - Common-path credit that the model lacks, largest (ps)
     - 10.39
     - 8.36
     - 6.48
   * - Block worst slack, setup and hold (ps)
     - 33.30, 21.89
     - 199.07, 14.50
     - 272.75, 7.73

The block figures are the router's extraction of route 3. Sign-off extracts again and reads 39.0, 21.5 ps at SS
(signoff-2). The hclk ports sit about 3 ps apart in both directions (setup better, hold worse in the model), as
if the model's hclk tree were 3 ps later than the block's.

Failing on bad inputs
---------------------

The static and SS model steps were run on a copy of the views with one fault each:

::

   FAIL pin_plan         1 pin shapes off their edge or layer: pix_valid on M4 east
   FAIL model_timing     slow: 761 port slacks within 5 ps, largest model minus block -4.077 ps (hrdata[0],max), 23 untimed in both; 1 off: pix_valid,max block 263.138 model none

The first copy of the abstract had pix_valid's pin moved to the east edge, and the second copy of the SS model
lost pix_valid's setup arc. Each step exited 1 with ``CHECK FAIL: 1 items``. A first cut of that model copy also
dropped the pin's closing brace, and the model step then stopped at the Liberty reader's error with exit 1, which
the target counts as a step without a verdict.

Not compared
------------

The setup of pix_rst_n through the model is left out. Its bound ignores clock latency, which the model can't
express, so the model reads 316 ps more slack at SS. The check also leaves out the shift mode through a model,
paths between the clocks, pulse width and minimum period, the models' slew and capacitance limits, the GDS
against the abstract and the pin spans within an edge. The mode files are read back at SS only, since they were
written there. At TT and FF they keep the SS reference register, which sign-off, one corner a session, may
choose differently.
