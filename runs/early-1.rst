Early sign-off 1: constraints on the first placement
====================================================

The early sign-off run (lock, sdc, constrained, exceptions and taps) was made on a DEF of the first full
placement, with both sign-off modes (func and shift) and the SRAM named as a kit macro. The project's sign-off
configuration did not exist yet, so the run used a configuration kept in the build folder. It took 20 minutes.

Constraints and exceptions held in both modes at all three corners:

::

   pass reasons: 0 of 8 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
   pass paths: 0 of 8 exceptions match no path in any mode
   pass blanket: none
   pass endpoints/func: 0 endpoints are unconstrained
   pass crossings/func: every path between clocks is timed or bounded
   pass endpoints/shift: 0 endpoints are unconstrained
   pass crossings/shift: every path between clocks is timed or bounded
   pass taps: 0 cells lie over 30 um from a tap
   note: timed by set_max_delay alone, with no port budget: pix_rst_n

The sdc group failed on ports that the limits give no entry for:

::

   fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
        (the SDC has [0, 0.4] ns as written at SS); scan_in[15]: ... (the SDC has [0, 1] ns ...)
   fail driver/shift: coef_ready, haddr[10], haddr[11] and 189 more: driven by BUFx4_ASAP7_75t_L, and no
        [[timing.port]] gives its driver

The limits give budgets, drivers and loads for the functional mode and for the functional ports only. The scan
ports, and every port in the shift mode, need [[timing.port]] entries in the sign-off configuration. The values
that the constraints use are these:

.. list-table::
   :header-rows: 1

   * - Ports
     - Modes
     - Input (ns)
     - Output (ns)
     - Driver, load
   * - scan_in[0..14], scan_out[0..14], scan_en
     - func
     - [0, 0.4]
     - [0, 0.4]
     - BUFx4_ASAP7_75t_L, 10 fF
   * - scan_in[15], scan_out[15]
     - func
     - [0, 1.0]
     - [0, 1.0]
     - BUFx4_ASAP7_75t_L, 10 fF
   * - scan ports
     - shift
     - [0, 4.0]
     - [0, 4.0]
     - BUFx4_ASAP7_75t_L, 10 fF
   * - functional ports
     - shift
     - as in func
     - as in func
     - as in func

Not run: everything beyond the early groups. The flow's own constraints file, which leaves scan_en free, is no
sign-off mode and was not judged.
