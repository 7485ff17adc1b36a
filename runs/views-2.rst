Views 2: hand-off views and the views check on route 4
======================================================

``make views`` ran inside ``make signoff`` in a clean clone at 1b8835b, on the final layout of route 4 (the flow
with the clock ECO), while the sign-off run signoff-3 ran beside it. It wrote every view and ran the views check in
about 2 min 10 s at eight threads (abstract 2 s, routed netlist 1 s, the models 40, 27 and 19 s at SS, TT and FF,
each mode file 6 to 7 s, the check about 30 s). Every one of the check's eight logs ends with ``CHECK PASS``, and
the target ended ``20 passed, 0 failed``.

The scripts of the views and of the check are those of views-1. Its failing demonstration (a pin moved to the wrong
edge, a cut model arc) therefore still stands for this check and was not repeated.

Results
-------

Lines from the static, block and SS model logs:

::

   ok   ports            395 ports in the routed netlist, 0 differ
   ok   outline          274.320 x 183.600 um, the final layout's die 274.320 x 183.600 um
   ok   pin_plan         0 pin shapes off their edge or layer
   ok   obstructions     whole die on M1, M2, M3, M4, M5, M6, M7; straps on M8, M9
   ok   read_back        func at slow: 786 port slacks, largest change 0.000 ps (at most 0.01)
   ok   read_back        shift at slow: 786 port slacks, largest change 0.000 ps (at most 0.01)
   ok   model_timing     slow: 762 port slacks within 5 ps, largest model minus block -4.071 ps (hrdata[0],max), 23 untimed in both
        model_timing     slow: the block's common-path credit, which the model lacks, is at most 22.747 ps (scan_out[5],max)

The three models have the same 395 ports and 13 buses as the routed netlist, VDD and VSS are on M9 alone (14 and
13 straps), and neither mode file sources a file, calls a sign-off procedure or names an absolute path.

.. list-table:: Models against the block's own timing without common-path credit, largest gap by clock (views-2)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Largest model minus block, pix_clk ports (ps)
     - 0.85 (coef_data[100])
     - 0.91 (coef_data[93])
     - 0.44 (coef_data[104])
   * - Largest model minus block, hclk ports (ps)
     - 4.07 (hrdata[0])
     - 3.69 (hrdata[8])
     - 2.78 (hrdata[2])
   * - Common-path credit that the model lacks, largest (ps)
     - 22.75 (scan_out[5])
     - 16.89 (scan_out[5])
     - 13.22 (scan_out[5])
   * - The same on the functional outputs (ps)
     - 10.38 (hrdata[0])
     - 8.38 (hrdata[8])
     - 6.53 (hrdata[2])
   * - Block worst slack, setup and hold (ps)
     - 21.20, 23.07
     - 234.65, 14.64
     - 290.19, 10.06

The gaps are model minus block on every timed port slack, with pix_rst_n's setup left out. The rows by clock and
the row of functional outputs were read from the check's slack files (``model_<corner>.slacks`` against
``block_func_<corner>_no_credit.slacks`` and ``block_func_<corner>.slacks``). The check prints only the largest of
each. Block slacks are the block step's own lines (``block_<corner>.log``), on the router's extraction of route 4.

The hclk ports keep the pattern of views-1. In the model the inputs read 2.7 ps more setup slack and 3.2 ps less
hold slack, and the outputs 3.7 ps less setup and 2.8 ps more hold slack, as if the model's hclk tree were about
3 ps later than the block's.

Views
-----

``ls -l build/flow/views`` after the run:

::

   -rw-r--r-- 1 root root       200 Dec 21 23:39 abstract.log
   -rw-r--r-- 1 root root      2339 Dec 21 23:40 fast.log
   -rw-r--r-- 1 root root      2186 Dec 21 23:41 func_sdc.log
   -rw-r--r-- 1 root root       364 Dec 21 23:39 netlist.log
   -rw-r--r-- 1 root root 192807670 Dec 21 23:39 sardana_glm.gds
   -rw-r--r-- 1 root root    404211 Dec 21 23:39 sardana_glm.lef
   -rw-r--r-- 1 root root 205042869 Dec 21 23:39 sardana_glm.spef
   -rw-r--r-- 1 root root  18086349 Dec 21 23:39 sardana_glm.v
   -rw-r--r-- 1 root root   1049989 Dec 21 23:40 sardana_glm_fast.lib
   -rw-r--r-- 1 root root    200243 Dec 21 23:41 sardana_glm_func.sdc
   -rw-r--r-- 1 root root  25136642 Dec 21 23:39 sardana_glm_routed.v
   -rw-r--r-- 1 root root    200280 Dec 21 23:41 sardana_glm_shift.sdc
   -rw-r--r-- 1 root root   1043287 Dec 21 23:40 sardana_glm_slow.lib
   -rw-r--r-- 1 root root   1053470 Dec 21 23:40 sardana_glm_typical.lib
   -rw-r--r-- 1 root root      2189 Dec 21 23:41 shift_sdc.log
   -rw-r--r-- 1 root root      2338 Dec 21 23:40 slow.log
   -rw-r--r-- 1 root root      2339 Dec 21 23:40 typical.log

Against views-1
---------------

The abstract is the same file byte for byte as that of views-1, so the outline, the pin plan, the straps and the
obstructions have not moved. The netlists are larger (the ECO alone added 1,259 delay cells), the simulation
netlist 18.1 MB against 17.9 MB and the routed one 25.1 MB against 24.6 MB. The GDS is 192.8 MB against 191.4 MB.

.. list-table::
   :header-rows: 1

   * - Figure
     - views-1 (route 3)
     - views-2 (route 4)
   * - Reference register, pix_clk
     - ``u_solver.g_context[1]...g_set[1].g_register[21].stored[7]``
     - ``u_solver.g_context[1]...g_set[0].g_register[16].stored[8]``
   * - Reference register, hclk
     - ``u_ahb_regs.u_counter_receiver.captured[16]``
     - ``u_ahb_regs.u_config_sender.u_acknowledge_sync.first_stage``
   * - pix_clk clock tree path in the SS model, rise (ps)
     - 255 to 343
     - 250 to 330
   * - pix_clk clock tree path in the FF model, rise (ps)
     - 148 to 196
     - 149 to 201
   * - Largest model minus block, SS, pix_clk and hclk ports (ps)
     - 0.88, 4.08
     - 0.85, 4.07
   * - Common-path credit that the model lacks, SS, largest (ps)
     - 10.39 (hrdata[0])
     - 22.75 (scan_out[5])
   * - Common-path credit, SS, largest on a scan output (ps)
     - 8.72 (scan_out[8])
     - 22.75 (scan_out[5])
   * - Block worst slack at SS, setup and hold (ps)
     - 33.30, 21.89
     - 21.20, 23.07
   * - Block worst slack at FF, setup and hold (ps)
     - 274.49, 7.73
     - 290.19, 10.06
   * - pix_rst_n setup, model minus block at SS (ps)
     - 316
     - 293

The views-1 column was read from the logs and slack files of that run. Its record gives 199.07 and 272.75 ps for
the setup slack at TT and FF, which its block logs do not show (199.64 and 274.49 ps), and the source of those two
figures was not found.

The largest credit moved from hrdata[0] to scan_out[5] and doubled. The credit is the derates' spread over the part
of the clock path that the reference register and the launching register share, so 22.7 ps at SS points to about
230 ps of shared pix_clk tree. We did not trace the path that launches scan_out[5]. On the functional outputs the
credit is as before (hrdata 10.4 ps at SS, coef_data up to 5.8 ps against 4.4 ps in views-1). The check only
prints the credit, so this changes no verdict.

Not compared
------------

As in views-1, the setup of pix_rst_n through the model is left out. Its bound ignores clock latency, which the model
can't express, so the model reads 293 ps more slack at SS. The check also leaves out the shift mode through a model,
paths between the clocks, pulse width and minimum period, the models' slew and capacitance limits, the GDS against
the abstract and the pin spans within an edge. The mode files are read back at SS only, where they were written.
The block figures are the router's extraction. The sign-off extraction of route 4 comes from signoff-3, which had
not finished when the views check ended, so the views are not compared with it here.
