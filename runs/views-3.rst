Views 3: hand-off views and the views check on route 5
======================================================

``make views`` ran inside ``make signoff`` in a clean clone at a60fd09, on the final layout of route 5 (the SRAM
clock buffers split into a BUFx4 beside the tap and a BUFx8 beside the pin, then the clock ECO), while the sign-off
run signoff-4 ran beside it. It wrote every view and ran the views check in about 2 min 15 s at eight threads
(abstract and routed netlist 1 s each, the models 23, 22 and 28 s at SS, TT and FF, the mode files 8 and 10 s, the
check about 41 s). Every one of the check's eight logs ends with ``CHECK PASS``, and the target ended
``20 passed, 0 failed``.

The scripts of the views and of the check are those of views-1 and views-2. The failing demonstration of views-1
(a pin moved to the wrong edge, a cut model arc) still stands for this check and was not repeated.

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
   ok   model_timing     slow: 762 port slacks within 5 ps, largest model minus block -4.036 ps (hrdata[0],max), 23 untimed in both
        model_timing     slow: the block's common-path credit, which the model lacks, is at most 27.629 ps (scan_out[6],max)

As before, the three models have the same 395 ports and 13 buses as the routed netlist, VDD and VSS are on M9
alone (14 and 13 straps), and neither mode file sources a file, calls a sign-off procedure or names an absolute
path.

.. list-table:: Models against the block's own timing without common-path credit, largest gap by clock (views-3)
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Largest model minus block, pix_clk ports (ps)
     - -0.85 (scan_out[13])
     - -0.93 (coef_data[109])
     - -0.44 (coef_data[127])
   * - Largest model minus block, hclk ports (ps)
     - -4.04 (hrdata[0])
     - -3.68 (hrdata[14])
     - -2.72 (hrdata[13])
   * - Common-path credit that the model lacks, largest (ps)
     - 27.63 (scan_out[6])
     - 19.88 (scan_out[6])
     - 15.37 (scan_out[6])
   * - The same on the functional outputs (ps)
     - 14.71 (coef_data[100])
     - 10.79 (coef_data[109])
     - 8.04 (coef_data[127])
   * - The same on the AHB outputs (ps)
     - 10.39 (hrdata[0])
     - 8.38 (hrdata[14])
     - 6.48 (hrdata[13])
   * - Block worst slack, setup and hold (ps)
     - 33.54, 24.04
     - 239.41, 14.08
     - 298.98, 9.98

Every gap is a setup slack (max) and the model reads less. The gaps leave out pix_rst_n's setup, and the rows were
read from the check's slack files in the same way as in views-2. Block slacks are the block step's own lines
(``block_<corner>.log``), on the router's extraction of route 5.

The hclk ports keep the pattern of views-1 and views-2. At SS the model reads 2.7 ps more setup slack and 3.2 ps
less hold slack on the inputs, and 3.2 to 4.0 ps less setup and 2.6 to 2.8 ps more hold slack on the outputs.

The worst hold at FF is now a port. scan_in[14] reads 9.98 ps in the block and 9.86 ps through the model. The model
writer's session, whose constraints have no drivers on the inputs, reads 4.34 ps as its worst hold at FF
(``fast.log``), against 10.06 ps on route 4. We did not trace that path.

Views
-----

``ls -l build/flow/views`` after the run:

::

   -rw-r--r-- 1 root root       200 Dec 22 01:02 abstract.log
   -rw-r--r-- 1 root root      2338 Dec 22 01:03 fast.log
   -rw-r--r-- 1 root root      2186 Dec 22 01:03 func_sdc.log
   -rw-r--r-- 1 root root       364 Dec 22 01:02 netlist.log
   -rw-r--r-- 1 root root 192003940 Dec 22 01:02 sardana_glm.gds
   -rw-r--r-- 1 root root    404211 Dec 22 01:02 sardana_glm.lef
   -rw-r--r-- 1 root root 206951362 Dec 22 01:02 sardana_glm.spef
   -rw-r--r-- 1 root root  18079018 Dec 22 01:02 sardana_glm.v
   -rw-r--r-- 1 root root   1052379 Dec 22 01:03 sardana_glm_fast.lib
   -rw-r--r-- 1 root root    176409 Dec 22 01:03 sardana_glm_func.sdc
   -rw-r--r-- 1 root root  25072285 Dec 22 01:02 sardana_glm_routed.v
   -rw-r--r-- 1 root root    176446 Dec 22 01:03 sardana_glm_shift.sdc
   -rw-r--r-- 1 root root   1048893 Dec 22 01:02 sardana_glm_slow.lib
   -rw-r--r-- 1 root root   1047419 Dec 22 01:03 sardana_glm_typical.lib
   -rw-r--r-- 1 root root      2189 Dec 22 01:03 shift_sdc.log
   -rw-r--r-- 1 root root      2338 Dec 22 01:02 slow.log
   -rw-r--r-- 1 root root      2339 Dec 22 01:03 typical.log

Against views-2
---------------

The abstract is byte for byte that of views-2 (and so of views-1), so the outline, the pin plan, the straps and the
obstructions have not moved. Route 5 has 1,313 ECO delay cells against 1,259, yet both netlists are slightly
smaller (18.08 MB against 18.09 MB, 25.07 MB against 25.14 MB), and so is the GDS (192.0 MB against 192.8 MB). The
SPEF grew from 205.0 to 207.0 MB. The mode files shrank from 200 to 176 kB because both reference pins have shorter
names.

.. list-table::
   :header-rows: 1

   * - Figure
     - views-2 (route 4)
     - views-3 (route 5)
   * - Reference register, pix_clk
     - ``u_solver.g_context[1]...g_set[0].g_register[16].stored[8]``
     - ``u_window_comb.window_values[38]``
   * - Reference register, hclk
     - ``u_ahb_regs.u_config_sender.u_acknowledge_sync.first_stage``
     - ``u_ahb_regs.u_counter_receiver.captured[64]``
   * - pix_clk clock tree path in the SS model, rise (ps)
     - 250 to 330
     - 243 to 326
   * - pix_clk clock tree path in the FF model, rise (ps)
     - 149 to 201
     - 143 to 201
   * - Largest model minus block, SS, pix_clk and hclk ports (ps)
     - -0.85, -4.07
     - -0.85, -4.04
   * - Common-path credit that the model lacks, SS, largest (ps)
     - 22.75 (scan_out[5])
     - 27.63 (scan_out[6])
   * - The same on coef_data at SS (ps)
     - 5.82 (coef_data[100])
     - 14.71 (coef_data[100])
   * - The same on hrdata at SS (ps)
     - 10.38 (hrdata[0])
     - 10.39 (hrdata[0])
   * - Block worst slack at SS, setup and hold (ps)
     - 21.20, 23.07
     - 33.54, 24.04
   * - Block worst slack at FF, setup and hold (ps)
     - 290.19, 10.06
     - 298.98, 9.98
   * - pix_rst_n setup, model minus block at SS (ps)
     - 293
     - 296

The views-2 column was read again from that run's logs and slack files. The views-2 record gives the pix_clk and
hclk gaps as magnitudes, and they are signed here.

The least pix_clk clock tree path fell by 7 ps at SS, although the least register arrival in the clock report rose
from 322.9 to 324.7 ps. That fits the SRAM clocks, which now lead their registers by more (record clock-1), but we
did not trace which pin sets it.

The models still agree with the block to within 1 ps on pix_clk and 4.1 ps on hclk, so the new clock tree changed
no verdict. The credit follows the reference register. The pix_clk reference is now a register of the window
combiner, and the coefficient outputs' credit rose from 5.8 to 14.7 ps at SS. With the 5% derates either way, that
points to about 150 ps of pix_clk tree that this register shares with the coef_data registers, and 27.6 ps on
scan_out[6] to about 280 ps. We did not trace those paths. The check only prints the credit, which an integrator
timing the model sees as pessimism, so it decides nothing here.

Not compared
------------

As in views-1 and views-2, the check leaves out the setup of pix_rst_n through the model (its bound ignores clock
latency, which the model can't express), the shift mode through a model, paths between the clocks, pulse width and
minimum period, the models' slew and capacitance limits, the GDS against the abstract and the pin spans within an
edge. The mode files are read back at SS only, where they were written. The block figures are the router's
extraction. The sign-off extraction of route 5 comes from signoff-4, which had not finished when the views check
ended, so the views are not compared with it here. That run later ended ``SIGNOFF PASS`` and reads 39.49 ps of
setup slack at SS in the functional mode, against 33.54 ps in the block step here.
