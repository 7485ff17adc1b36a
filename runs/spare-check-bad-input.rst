Spare check on bad inputs
=========================

The spare check (``make spare-check``, scripts/check_spares.py) reads the final DEF, the LEF and Liberty files of
the flow and the placement step's record ``spares.tsv``, and judges the spare groups and the version pairs. Each
recorded cell must stand at its DEF location (the lower left corner of its outline, as odb gives it) with its
master and orientation, and FIXED. Every spare flop must be clocked from the clock tree of its group, hclk for the
registers groups and pix_clk for the others, and the check traces its CLK net back to that port. Its D, SE and SI
must be on the group's low net. The clock pin is not tied, because sign-off's constraint check fails a register
whose clock pin is tied.

We ran the check on a copy of release 1.3's final layout (sardana_glm.def and spares.tsv of the final stage,
64 groups) and on bad copies of it, each with one fault. The command was the one of ``make spare-check``, with
the LEF and Liberty files of flow/config.mk and ``--version 0x01``. A run took 13 to 22 s and 0.4 GB.

Release 1.3's layout
--------------------

On the unchanged layout every item passes and the check exits with 0:

::

   ok   inputs                 255,503 components, 122,356 nets, 637 LEF macros, 51 flop masters; 0 components unplaced or unread
   ok   record                 64 groups, 960 cells, 16 version cells; dbu 1000 against the DEF's 1000
   ok   group_contents         64 groups of 15 cells each
   ok   area_share             spares 134.37 um2 of 18051.61 um2 standard cells = 0.744% (at most 2%)
   ok   placement              960 spare and 16 version cells against the record (master, location, orientation, FIXED)
   ok   version_record         16 of 16 version cells recorded
   ok   tie_nets               128 nets driven by their own group's tie cell alone and reaching its spares only
   ok   spare_inputs           every spare input on its group's low or high net, the clock gate's on the low net
   ok   spare_outputs          no gate or clock gate output with a load
   ok   spare_flops            128 flops on their group's clock, with D, SE and SI on the low net and no load on their outputs
   ok   cell_reach             worst 18.57 um over 113,551 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.34 um over 21,518 registers, 0 beyond 30 um
   ok   registers_group        worst 61.67 um over 1,826 cells of the register block
   ok   version_pairs          8 pairs abutting in one row, each bit's net on one output
   ok   version_byte           0x01 from the wiring, 0x01 expected
   CHECK PASS

The groups are 54 grid, 8 dense and 2 registers groups. The worst cell of the register block, 61.67 um from a
registers group, is the block's clock gate (u_ahb_regs.u_counters.u_counter_gate.u_icg). The next is at 24.05 um.
The clock paths of the 128 spare flops hold buffers only. The 4 flops of the registers groups reach hclk through
3 buffers, and the 124 others reach pix_clk through 10 to 13.

Bad copies
----------

A short layout script read the final database, made one change with odb calls and wrote a DEF. Cells and nets
with dont_touch were released for the change and marked again. Each copy was checked against the unchanged
record, and the cut record against the unchanged DEF. The copies and the script are not kept in the repository.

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
     - A new net from spare_g010_inv0/Y to input A of the nearest design cell (_125586_, an inverter)
     - spare_outputs
     - 1
   * - Version bit 0
     - Bit 0's net taken from its pair's tie-high to the tie-low, checked against 0x01
     - version_byte
     - 1
   * - Tied clock
     - spare_g010_dff0/CLK moved from clknet_leaf_38_pix_clk to spare_g010_low, as the spares were first tied
     - spare_flops
     - 1
   * - Flop in a scan chain
     - spare_g020_dff0/SI on the scan output of u_solver.u_recip.error_value[2], its QN on the SI of
       u_solver.u_recip.error_value[21]
     - spare_inputs, spare_flops
     - 1
   * - Cut record
     - The record's last line (the cell line of spare_g063_buf) removed
     - placement
     - 1
   * - Wrong clock
     - spare_g001_dff0 of a registers group moved from clknet_leaf_15_hclk to clknet_leaf_38_pix_clk
     - spare_flops
     - 1
   * - Clock from a data net
     - spare_g010_dff0/CLK moved to the output of the nearest design flop
     - spare_flops
     - 1

The failing lines:

::

   FAIL placement              960 spare and 16 version cells against the record (master, location, orientation, FIXED); 1 fault: spare_g010_nand0 at 15714 33480 N, recorded 15660 33480 N

   FAIL spare_outputs          no gate or clock gate output with a load; 1 fault: spare_g010_inv0/Y drives spare_eco_net (1 pin)

   FAIL version_byte           0x00 from the wiring, 0x01 expected

   FAIL spare_flops            128 flops on their group's clock, with D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g010_dff0/CLK on spare_g010_low, from spare_g010_tielo/L, not pix_clk

   FAIL spare_inputs           every spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g020_dff0/SI on _017941_
   FAIL spare_flops            128 flops on their group's clock, with D, SE and SI on the low net and no load on their outputs; 2 faults: spare_g020_dff0/SI on _017941_; spare_g020_dff0/QN drives spare_scan_link (1 pin)

   FAIL placement              959 spare and 16 version cells against the record (master, location, orientation, FIXED); 1 fault: spare_g063_buf not in the record

   FAIL spare_flops            128 flops on their group's clock, with D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g001_dff0/CLK on clknet_leaf_38_pix_clk, from pix_clk, not hclk

   FAIL spare_flops            128 flops on their group's clock, with D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g010_dff0/CLK on _018280_, from u_product_gen.product_high[0][2][5]$_DFF_P_/QN, not pix_clk

Each run ended with ``CHECK FAIL`` and the count of its failed items, and passed every other item. The copy of
the version byte passes with ``--version 0x00`` (CHECK PASS, exit 0).

Clock trace through flops
-------------------------

The last copy first passed. The trace went back from driver to driver through any cell with an A or a CLK input,
so it crossed the design flop that drove the data net, followed that flop's CLK to the pix_clk tree and ended at
the pix_clk port. Almost any data net of a clock domain would pass this way. The trace now passes only buffers and
inverters (a single input A) and clock gates (CLK and ENA, and no flop in the Liberty files), and it stops at
any other cell. The fault then names that cell's output. The change is in clock_root of scripts/check_spares.py.
We reran the check on the real layout and on every copy after the change.

.. list-table::
   :header-rows: 1

   * - Input
     - Before the change
     - After the change
   * - Release 1.3's layout
     - CHECK PASS, exit 0
     - CHECK PASS, exit 0
   * - Clock from a data net
     - CHECK PASS, exit 0
     - spare_flops, exit 1
   * - Tied clock
     - spare_flops (from no clock), exit 1
     - spare_flops (from spare_g010_tielo/L), exit 1
   * - Other copies and the cut record
     - the items above, exit 1
     - the items above, exit 1

Not checked
-----------

The DEF carries no dont_touch, so the check can't see it on the gates, the tie cells or the version pairs. The DEF
also writes both LOCKED and FIRM as FIXED, so the check can't tell these two states from a fixed placement made
otherwise. The clock trace judges the port that a spare flop's clock comes from, not the polarity of the clock
after the inverters or the enable of a clock gate on the way, and not the flop's timing, which sign-off judges.
The gates' inputs must be on their own group's low or high net, and which of the two is not judged. Each version
bit is taken from the name of its pair, and the bit's net is not followed to the read multiplexer. Only the last
line was cut from the record. A missing version line would fail version_record and was not run.
