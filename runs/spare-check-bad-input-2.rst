Spare check bad input 2
=======================

The spare check now reads the layout database instead of the DEF. ``scripts/spare_state.tcl`` runs in the layout
tool, reads the database and writes a table of every instance (master, location, orientation, placement status as
the database names it, dont_touch), every port, every signal net with its dont_touch and every instance pin on it.
``scripts/check_spares.py`` reads that table with the LEF and Liberty files and the placement step's record. The DEF
is no longer read, because the table gives everything the check took from it. Two faults of the DEF reading are
gone with it. The check now sees dont_touch, and it tells LOCKED from FIRM and PLACED (the DEF wrote all three as
FIXED).

A new option ``--used`` takes the ECO's record of the spares it used, one ``used <instance> <function>`` line a
spare. A used spare must keep its recorded place and LOCKED status, reach design logic from its output (directly or
through other used spares) and have every input on a net with a driver. A used gate may keep one input on its
group's own tie net, which is reported and not failed. A used flop's CLK must trace through buffers, inverters and
clock gates to the hclk port, its SE through buffers and an even number of inverters to scan_en, its SI back to a
flop's QN or a scan_in port, and its QN forward to a flop's SI or a scan_out port. A used gate may lose its
dont_touch, which is reported. The unused spares are judged as in release 1.3, and the reach figures count only
the groups that keep an unused gate or flop and only the unused spare flops.

What was run
------------

Every run used a copy of release 1.3's final database and record (signoff-9). A short layout script made one
change to a copy with odb calls and wrote it as a new database, with the dont_touch marks of the touched cells and
nets lifted for the change and set again. The table script then read that database, as ``make spare-check`` does.
The copies were not rerouted, because the check reads connections and not wires. The check ran with the LEF and
Liberty files of flow/config.mk, ``--version 0x01`` on release 1.3's copies and ``--version 0x02`` on the used
copies, which also have the release 1.4 byte. The copies and the script that made them are not kept in the
repository.

Each run took 15 to 22 s and 0.43 GB in the check, and the table 1 to 2 s and 0.71 GB in the layout tool. The two
runs on a damaged table stopped after about 10 s. ``make spare-check`` with the proposed rule took 21 s on release
1.3's database and 18 s on the used copy.

Release 1.3's database
----------------------

Every item passes, and every figure is the same as in the DEF check of signoff-9:

::

   ok   inputs                 249,626 instances, 123,453 signal nets, 637 LEF macros, 51 flop masters; 0 instances unplaced
   ok   record                 64 groups, 960 cells, 16 version cells; dbu 1000 against the database's 1000
   ok   group_contents         64 groups of 15 cells each
   ok   area_share             spares 134.37 um2 of 18404.41 um2 standard cells = 0.730% (at most 2%)
   ok   placement              960 spare and 16 version cells against the record (master, location, orientation, LOCKED)
   ok   version_record         16 of 16 version cells recorded
   ok   dont_touch             768 unused gates and tie cells with dont_touch, 128 unused flops without, 128 tie nets and 16 version cells with 16 nets with it
        unused clock gates with dont_touch 64 of 64 (not judged)
   ok   tie_nets               128 nets driven by their own group's tie cell alone and reaching its spares only
   ok   spare_inputs           every unused spare input on its group's low or high net, the clock gate's on the low net
   ok   spare_outputs          no unused gate or clock gate output with a load
   ok   spare_flops            128 unused flops with CLK, D, SE and SI on the low net and no load on their outputs
   ok   cell_reach             worst 18.60 um over 114,669 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.24 um over 21,518 registers, 0 beyond 30 um
   ok   registers_group        worst 78.24 um over 1,836 cells of the register block
   ok   version_pairs          8 pairs abutting in one row, each bit's net on one output
   ok   version_byte           0x01 from the wiring, 0x01 expected
   CHECK PASS

The 64 spare clock gates carry dont_touch in the final database, although the placement step left them without
it. The clock ECO sets dont_touch on every cell with an ICG master before its hold repair, and the spare clock gates
are among them. The same run's databases before the clock ECO (place, cts and route) have them without it. The
check reports their dont_touch and does not judge it.

A used NAND2 and a used flop
----------------------------

On one copy we used two spares of group g000, the registers group nearest the register block. spare_g000_nand0 was
put in front of input A of the nearest design NAND2 (_121664_), with A on that input's old net (_019610_) and B kept
on spare_g000_high, so it works as an inverter. spare_g000_dff0 took the hclk leaf of the nearest register block
flop (clknet_leaf_0_hclk) and its scan enable, D from the new NAND2 output, and a place in the scan chain ahead of
u_ahb_regs.u_counter_receiver.captured[44]. Its QN also drives input B of a design NOR2 (_105738_). The version
byte was moved to 0x02 on the same copy (bit 0 from the tie-high to the tie-low, bit 1 the other way). With both
spares named in ``--used`` and ``--version 0x02`` the check passes:

::

   ok   used_record            2 used spares named, 2 of them spare gates, flops or clock gates
        unused 958 by kind: aoi22 64, buf 64, dff0 63, dff1 64, icg 64, inv0 64, inv1 64, nand0 63, nand1 64, nor0 64, nor1 64, oai22 64, tiehi 64, tielo 64, xor2 64
   ok   placement              960 spare and 16 version cells against the record (master, location, orientation, LOCKED)
   ok   dont_touch             767 unused gates and tie cells with dont_touch, 127 unused flops without, 128 tie nets and 16 version cells with 16 nets with it
   ok   spare_flops            127 unused flops with CLK, D, SE and SI on the low net and no load on their outputs
        used spare_g000_dff0 (register of the inverted _019610_ on hclk, in the scan chain ahead of u_ahb_regs.u_counter_receiver.captured[44]): reaches 2 design pins (u_ahb_regs.u_counter_receiver.captured[44]$_SDFFE_PP0P_/SI, _105738_/B); SI from u_ahb_regs.u_counter_receiver.captured[46]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R), QN to u_ahb_regs.u_counter_receiver.captured[44]$_SDFFE_PP0P_/SI; CLK on clknet_leaf_0_hclk; without dont_touch
        used spare_g000_nand0 (inverter from _019610_ into _121664_/A, B kept on the high tie): reaches 3 design pins (_121664_/A, u_ahb_regs.u_counter_receiver.captured[44]$_SDFFE_PP0P_/SI, ...); B kept on spare_g000_high; dont_touch lifted
   ok   used_gates             1 used gates and clock gates with every input on a net (one may stay on its tie net) and a load in the design
   ok   used_flops             1 used flops clocked from hclk, on a scan path and with a load in the design
   ok   cell_reach             worst 18.60 um over 114,671 cells, 0 beyond 20 um
   ok   flop_reach             worst 18.24 um over 21,519 registers, 0 beyond 30 um
   ok   version_byte           0x02 from the wiring, 0x02 expected
   CHECK PASS

The items not shown pass with the same figures as on release 1.3. The same copy fails with ``--version 0x01``
(version_byte) and without ``--used`` (dont_touch, spare_inputs, spare_outputs and spare_flops), as it should.

Bad inputs
----------

The first eight rows repeat the bad inputs of "Spare check on bad inputs" on databases. The scan copy puts
spare_g000_dff1 into the hclk chain, where that record used spare_g020_dff0 in a pix_clk chain. Every run exited
with 1 and ended with ``CHECK FAIL`` and the count of its failed items, and passed every other item.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Items failed
   * - Moved gate
     - spare_g010_nand0 moved one site (54 nm) east and locked again
     - placement
   * - Loaded output
     - input A of the nearest design cell (_125447_) on a new net from spare_g010_inv0/Y
     - spare_outputs
   * - Version bit 0
     - bit 0's net moved to the tie-low, checked against 0x01
     - version_byte
   * - Clock on a leaf
     - spare_g010_dff0/CLK on clknet_leaf_24_pix_clk
     - spare_inputs, spare_flops
   * - Flop in a scan chain
     - spare_g000_dff1 between _019421_ and the SI of u_ahb_regs.u_counter_receiver.captured[44]
     - spare_inputs, spare_flops
   * - Clock from a data net
     - spare_g010_dff0/CLK on the QN of u_product_gen.term_products[61] (_017706_)
     - spare_inputs, spare_flops
   * - Cut record
     - the record's last line (spare_g063_buf) removed
     - placement
   * - Record without a version cell
     - the version line of bit 0's tie-high removed from the record
     - version_record
   * - FIRM gate
     - spare_g010_nand0 set to FIRM
     - placement
   * - PLACED gate
     - spare_g010_nand0 set to PLACED
     - placement
   * - Gate without dont_touch
     - dont_touch cleared on spare_g010_nor0
     - dont_touch
   * - Flop with dont_touch
     - dont_touch set on spare_g010_dff0
     - dont_touch
   * - Tie net without dont_touch
     - dont_touch cleared on spare_g010_low
     - dont_touch
   * - Cut table
     - the table's last 5,000 lines removed
     - inputs
   * - Damaged table
     - the tabs of line 1000 made spaces
     - inputs
   * - Used spare left tied
     - the used copy, with spare_g000_nor0 named in ``--used`` as well
     - used_gates
   * - Used spare missing
     - the used copy, with spare_g099_nand0 named in ``--used``
     - used_record
   * - Used tie cell
     - the used copy, with spare_g000_tiehi named in ``--used``
     - used_record
   * - Used line without a function
     - the used copy, with a ``used`` line that names spare_g000_nand1 and nothing more
     - used_record
   * - Used flop on a pix_clk leaf
     - the used copy, with spare_g000_dff0/CLK on clknet_leaf_38_pix_clk
     - used_flops
   * - Used flop clocked from a data net
     - the used copy, with spare_g000_dff0/CLK on the QN of u_ahb_regs.u_counters.marker_errors[6]
     - used_flops
   * - Used flop off the chain
     - the used copy, with spare_g000_dff0/SI back on spare_g000_low and the chain closed around it again
     - used_flops
   * - Used flop without scan enable
     - the used copy, with spare_g000_dff0/SE back on spare_g000_low
     - used_flops
   * - Used gate without a load
     - the used copy, with spare_g000_nand1 on two design nets, its output open, and named in ``--used``
     - used_gates
   * - Used gate with three tied inputs
     - the used copy, with spare_g000_aoi22 in front of _105738_/A from A1 alone, and named in ``--used``
     - used_gates

The failing lines, in the order of the table:

::

   FAIL placement              960 spare and 16 version cells against the record (master, location, orientation, LOCKED); 1 fault: spare_g010_nand0 at 15714 33480 R0, recorded 15660 33480 R0

   FAIL spare_outputs          no unused gate or clock gate output with a load; 1 fault: spare_g010_inv0/Y drives spare_eco_net (1 pin)

   FAIL version_byte           0x00 from the wiring, 0x01 expected

   FAIL spare_inputs           every unused spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g010_dff0/CLK on clknet_leaf_24_pix_clk
   FAIL spare_flops            128 unused flops with CLK, D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g010_dff0/CLK on clknet_leaf_24_pix_clk

   FAIL spare_inputs           every unused spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g000_dff1/SI on _019421_
   FAIL spare_flops            128 unused flops with CLK, D, SE and SI on the low net and no load on their outputs; 2 faults: spare_g000_dff1/SI on _019421_; spare_g000_dff1/QN drives spare_scan_link (1 pin)

   FAIL spare_inputs           every unused spare input on its group's low or high net, the clock gate's on the low net; 1 fault: spare_g010_dff0/CLK on _017706_
   FAIL spare_flops            128 unused flops with CLK, D, SE and SI on the low net and no load on their outputs; 1 fault: spare_g010_dff0/CLK on _017706_

   FAIL placement              959 spare and 16 version cells against the record (master, location, orientation, LOCKED); 1 fault: spare_g063_buf not in the record

   FAIL version_record         15 of 16 version cells recorded; missing u_ahb_regs.g_version[0].u_pair.u_tie_high

   FAIL placement              960 spare and 16 version cells against the record (master, location, orientation, LOCKED); 1 fault: spare_g010_nand0 is FIRM

   FAIL placement              960 spare and 16 version cells against the record (master, location, orientation, LOCKED); 1 fault: spare_g010_nand0 is PLACED

   FAIL dont_touch             768 unused gates and tie cells with dont_touch, 128 unused flops without, 128 tie nets and 16 version cells with 16 nets with it; 1 fault: spare_g010_nor0 lacks dont_touch

   FAIL dont_touch             768 unused gates and tie cells with dont_touch, 128 unused flops without, 128 tie nets and 16 version cells with 16 nets with it; 1 fault: spare_g010_dff0 carries dont_touch

   FAIL dont_touch             768 unused gates and tie cells with dont_touch, 128 unused flops without, 128 tie nets and 16 version cells with 16 nets with it; 1 fault: net spare_g010_low lacks dont_touch

   FAIL inputs                 state_cut.tsv: cut short, no end line

   FAIL inputs                 state_garbled.tsv: 1 lines unread, line 1000: inst _101893_ INVx1_ASAP7_75t_SL 55998 19440 R0 PLACED 0

   FAIL used_gates             2 used gates and clock gates with every input on a net (one may stay on its tie net) and a load in the design; 1 fault: spare_g000_nor0 still fully tied

   FAIL used_record            3 used spares named, 2 of them spare gates, flops or clock gates; 1 fault: spare_g099_nand0 does not exist

   FAIL used_record            3 used spares named, 2 of them spare gates, flops or clock gates; 1 fault: spare_g000_tiehi is a tie cell

   FAIL used_record            2 used spares named, 2 of them spare gates, flops or clock gates; 1 fault: unread line 4: used	spare_g000_nand1

   FAIL used_flops             1 used flops clocked from hclk, on a scan path and with a load in the design; 1 fault: spare_g000_dff0/CLK traced to port pix_clk, not port hclk

   FAIL used_flops             1 used flops clocked from hclk, on a scan path and with a load in the design; 1 fault: spare_g000_dff0/CLK traced to u_ahb_regs.u_counters.marker_errors[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R), not port hclk

   FAIL used_flops             1 used flops clocked from hclk, on a scan path and with a load in the design; 3 faults: spare_g000_dff0/SI on its tie net; spare_g000_dff0/SI traced to spare_g000_tielo/L (TIELOx1_ASAP7_75t_R), not a flop's QN or a scan_in port; spare_g000_dff0/QN feeds no scan input or scan_out port

   FAIL used_flops             1 used flops clocked from hclk, on a scan path and with a load in the design; 2 faults: spare_g000_dff0/SE on its tie net; spare_g000_dff0/SE traced to spare_g000_tielo/L (TIELOx1_ASAP7_75t_R) through 0 inversions

   FAIL used_gates             2 used gates and clock gates with every input on a net (one may stay on its tie net) and a load in the design; 1 fault: spare_g000_nand1 output reaches no design logic

   FAIL used_gates             2 used gates and clock gates with every input on a net (one may stay on its tie net) and a load in the design; 1 fault: spare_g000_aoi22/A2,B1,B2 on its tie nets, more than one input

The two table faults print the table's full path, shortened here. The copy of the version byte passes with
``--version 0x00`` (CHECK PASS, exit 0).

Not checked
-----------

* The used spares' function is not checked. The ``used`` line's text is printed and not compared with the
  connections. Equivalence of the ECO with the new logic is left to the equivalence check, which no run here
  made.
* A used flop must be on a scan path, but which chain it joins, its place in that chain and the chains' balance
  are not judged. They are left to the scan-shift simulation, which no run here made.
* A used clock gate gets the same clock trace as a used flop. Its enable, its scan enable and the flops behind it
  are not followed, and no run used a spare clock gate.
* A used gate may keep only one input on a tie net. An AOI22 or OAI22 used as a two-input gate needs two, and the
  check fails it (see the last bad input). If the ECO needs that, the rule must be widened first.
* A used spare tie cell is refused. A design input that needs a constant can take a design tie cell or a spare tie
  net only through a rule that is not written yet.
* dont_touch of the spare clock gates is reported and not judged (see above). dont_touch of a used spare is
  reported and never fails.
* The reach figures count a group as long as it keeps one unused gate or flop, and measure to the centre of all
  its cells. A group whose NAND2s are all used still counts for a cell that needs a NAND2.
* Timing of the used spares, their routing and the tie nets' routing are not judged here. The copies were not
  rerouted, so no run judged wires.
* The table gives the database's own status names. A database written by another tool that names statuses
  otherwise fails the placement item, and no such run was made.
