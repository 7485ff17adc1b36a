Spare check on bad inputs
=========================

The spare check (``make spare-check``, scripts/check_spares.py) reads the final DEF, the LEF and Liberty files of
the flow and the placement step's record ``spares.tsv``, and judges the spare groups and the version pairs. Each
recorded cell must stand at its DEF location (the lower left corner of its outline, as odb gives it) with its
master and orientation, and FIXED. Every spare input must be on its own group's low or high net. The clock gate's
CLK, ENA and SE and each spare flop's CLK, D, SE and SI must be on the low net, and no spare output other than the
tie cells' may have a load.

We ran the check on a copy of release 1.3's final layout with the spare flops tied low (sardana_glm.def and
spares.tsv of the final stage, 64 groups) and on bad copies of it, each with one fault. The command was the one of
``make spare-check``, with the LEF and Liberty files of flow/config.mk and ``--version 0x01``. A run took 13 to
18 s and 0.42 GB.

Release 1.3's layout
--------------------

On the unchanged layout every item passes and the check exits with 0. The items are the same as in the final
stage's own spare_check.log:

::

   ok   inputs                 249,626 components, 123,453 nets, 637 LEF macros, 51 flop masters; 0 components unplaced or unread
   ok   record                 64 groups, 960 cells, 16 version cells; dbu 1000 against the DEF's 1000
   ok   group_contents         64 groups of 15 cells each
   ok   area_share             spares 134.37 um2 of 18404.41 um2 standard cells = 0.730% (at most 2%)
   ok   placement              960 spare and 16 version cells against the record (master, location, orientation, FIXED)
   ok   version_record         16 of 16 version cells recorded
   ok   tie_nets               128 nets driven by their own group's tie cell alone and reaching its spares only
   ok   spare_inputs           every spare input on its group's low or high net, the clock gate's on the low net
   ok   spare_outputs          no gate or clock gate output with a load
   ok   spare_flops            128 flops with CLK, D, SE and SI on the low net and no load on their outputs
   ok   cell_reach             worst 18.60 um over 114,669 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.24 um over 21,518 registers, 0 beyond 30 um
   ok   registers_group        worst 78.24 um over 1,836 cells of the register block
   ok   version_pairs          8 pairs abutting in one row, each bit's net on one output
   ok   version_byte           0x01 from the wiring, 0x01 expected
   CHECK PASS

The groups are 54 grid, 8 dense and 2 registers groups. The register block's worst figure has no bound. Its two
farthest cells from a registers group are an inverter that timing repair added (remap17216, 78.24 um) and the
block's clock gate (u_ahb_regs.u_counters.u_counter_gate.u_icg, 73.27 um). The next is at 37.16 um.

Bad copies
----------

A short layout script read the final database, made one change with odb calls and wrote a DEF. Cells and nets
with dont_touch were released for the change and marked again. The copies were not rerouted, because the check
reads the DEF's connections and not its wires. Each copy was checked against the unchanged record, and the cut
records against the unchanged DEF. The copies and the script are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Items failed
     - Exit
   * - Moved gate
     - spare_g010_nand0 unlocked, moved one site (54 nm) east and locked again
     - placement
     - 1
   * - Loaded output
     - A new net from spare_g010_inv0/Y to input A of the nearest design cell (_125447_, an AND2)
     - spare_outputs
     - 1
   * - Version bit 0
     - Bit 0's net taken from its pair's tie-high to the tie-low, checked against 0x01
     - version_byte
     - 1
   * - Clock on a leaf
     - spare_g010_dff0/CLK moved from spare_g010_low to clknet_leaf_24_pix_clk, the leaf of the nearest design
       flop, as the earlier layout clocked its spares
     - spare_inputs, spare_flops
     - 1
   * - Flop in a scan chain
     - spare_g020_dff0/SI on the scan output of u_solver.u_recip.error_seed[11], its QN on the SI of
       u_solver.u_recip.error_value[9]
     - spare_inputs, spare_flops
     - 1
   * - Cut record
     - The record's last line (the cell line of spare_g063_buf) removed
     - placement
     - 1
   * - Clock from a data net
     - spare_g010_dff0/CLK moved from spare_g010_low to the output of the nearest design flop
       (u_product_gen.term_products[61])
     - spare_inputs, spare_flops
     - 1
   * - Record without a version cell
     - The version line of bit 0's tie-high removed from the record
     - version_record
     - 1

The failing lines:

::

   FAIL placement              960 spare and 16 version cells against the record (master, location, orientation, FIXED); 1 fault: spare_g010_nand0 at 15714 33480 N, recorded 15660 33480 N

   FAIL spare_outputs          no gate or clock gate output with a load; 1 fault: spare_g010_inv0/Y drives spare_eco_net (1 pin)

   FAIL version_byte           0x00 from the wiring, 0x01 expected

   FAIL spare_inputs           every spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g010_dff0/CLK on clknet_leaf_24_pix_clk
   FAIL spare_flops            128 flops with CLK, D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g010_dff0/CLK on clknet_leaf_24_pix_clk

   FAIL spare_inputs           every spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g020_dff0/SI on _017980_
   FAIL spare_flops            128 flops with CLK, D, SE and SI on the low net and no load on their outputs; 2 faults: spare_g020_dff0/SI on _017980_; spare_g020_dff0/QN drives spare_scan_link (1 pin)

   FAIL placement              959 spare and 16 version cells against the record (master, location, orientation, FIXED); 1 fault: spare_g063_buf not in the record

   FAIL spare_inputs           every spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g010_dff0/CLK on _017706_
   FAIL spare_flops            128 flops with CLK, D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g010_dff0/CLK on _017706_

   FAIL version_record         15 of 16 version cells recorded; missing u_ahb_regs.g_version[0].u_pair.u_tie_high

Each run ended with ``CHECK FAIL`` and the count of its failed items, and passed every other item. A flop pin off
its group's two nets fails spare_inputs as well as spare_flops, so the two clock copies and the scan copy each fail
two items. The copy of the version byte passes with ``--version 0x00`` (CHECK PASS, exit 0). The check was not
changed in this round.

Spare clocks on the earlier layout
----------------------------------

An earlier layout of release 1.3 stood the spare flops on the clock trees, with only D, SE and SI tied low (see
"Sign-off 8: the first release 1.3 candidate, spare flops on the clock trees"). The check then traced each spare
flop's clock back to its port, hclk for the registers groups and pix_clk for the others. On that layout a copy
whose spare clock came from a design flop's output first passed. The trace went from driver to driver through any
cell with an A or a CLK input, so it crossed the design flop and followed that flop's own clock to pix_clk. The
trace was then held to buffers, inverters and clock gates. With the clock pins now tied, CLK is held to the low
net as D, SE and SI are, the trace was taken out of the check, and its fault went with it. The same two faults
(a clock on a leaf and a clock from a data net) now fail because CLK is off the low net.

Not checked
-----------

The DEF carries no dont_touch, so the check can't see it on the gates, the tie cells or the version pairs. The DEF
also writes both LOCKED and FIRM as FIXED, so the check can't tell these two states from a fixed placement made
otherwise. The check reads the DEF alone and does not compare it with the final netlist or database. How the
timers treat the tied clock pins is not judged here: the flow's own constraint check lists the 128 spare clock
pins apart, and the sign-off command judges the constraints. The gates' inputs must be on their own group's low
or high net, and which of the two is not judged. Each version bit is taken from the name of its pair, and the
bit's net is not followed to the read multiplexer. Of the faults a record can carry, only a missing last line and
a missing version line were run. A spare flop's CLK on its group's high net was not run either, and by the code
it would fail spare_flops alone.
