ECO config done 1: CONFIG_DONE and version 0x02 in metal on release 1.3's spares
================================================================================

Release 1.4 adds IRQ_STATUS and IRQ_ENABLE bit 5 CONFIG_DONE and sets the version byte to 0x02 (Sardana-GLM
interface, Configuration done). It is made in metal alone on release 1.3's final database: ``make signoff`` first
rebuilds release 1.3 from the unchanged scripts, holds its final DEF to signoff-9's digest
(eco/config_done/start.sha256), and then ``make config-done-final`` applies eco/config_done/rtl.patch and tb.patch
to a copy, synthesizes the patched RTL as the reference netlist, and runs the ECO stage
(flow/scripts/eco_config_done.tcl) on the release 1.3 database at eight threads. The figures below come from the
release run signoff-10 (a clean clone of the commit that README names), and the same figures came from the working
build before it.

The endpoints
-------------

``make config-done-cones`` simulates release 1.3's final netlist and the reference netlist from the same random
values on every register, SRAM output and input port (four rounds of 16,384 values). The unused spares are no
endpoints. Four endpoints changed and three are new, in every round:

.. code-block:: text

   eco_cones: 4 changed and 3 new endpoints, 44 cells, 44 nets shared
   eco_cones: changed ('port', 'hrdata[0]')
   eco_cones: changed ('port', 'hrdata[1]')
   eco_cones: changed ('port', 'hrdata[5]')
   eco_cones: new ('register', 'u_ahb_regs.config_pending_last$_SDFF_PP0_')
   eco_cones: changed ('register', 'u_ahb_regs.irq$_SDFF_PP0_')
   eco_cones: new ('register', 'u_ahb_regs.irq_enable[5]$_SDFFE_PP0P_')
   eco_cones: new ('register', 'u_ahb_regs.irq_status[5]$_SDFF_PP0_')

hrdata[0] and hrdata[1] are the version byte's bits 0 and 1. The reference netlist builds the rest in 44 cells of
the library at large, which no spare group holds, so the cones were mapped onto the spare kinds by hand.

The mapping
-----------

The new registers keep the reset on D, as the register block's other flops do, and each D is its register's true
next value, so a spare SDFHx1's QN gives the inverted state. We looked for nets of release 1.3 that already carry
what the new logic needs, and found them by tracing the D logic of irq_enable[4], irq_status[4] and irq and the read
of hrdata[5]: the reset, CONFIG_PENDING (a NAND2 of the two state flops' QN), hwdata[5] after its input buffer, the
write and read decodes of IRQ_ENABLE and IRQ_STATUS, the term of irq's next state that holds bits 0, 1 and 4, and
the term of hrdata[5] that is high when no word drives the bit. eco/config_done/mapping.tsv names each by the cell
output that drives it and that cell's master, which the stage checks before any edit.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Function
     - Spares
     - Logic
   * - config_pending_last
     - g038 dff0, inv0, nor0
     - D = NOR(reset, NOT pending)
   * - irq_status[5]
     - g037 dff0, oai22, inv0, nor0; g038 inv1, nor1
     - next = OAI22(last_n, pending, status_n, clear), clear = NOR(write_status_n, NOT hwdata[5]),
       D = NOR(reset, NOT next); a set wins over a clear
   * - irq_enable[5]
     - g001 dff0, inv0, aoi22, nor0
     - D = NOR(reset, AOI22(write_enable, hwdata[5], write_enable_n, enable))
   * - irq
     - g001 inv1, g038 oai22
     - C2 of irq's next-state gate moves to OAI22(NOT others, NOT others, status_n, enable_n) = others OR (status AND
       enable)
   * - hrdata[5]
     - g001 oai22, nor1
     - A2 of the output's AOI21 moves to NOR(idle term, OAI22(select_enable_n, enable_n, select_status_n,
       status_n))
   * - version bits 0 and 1
     - their own tie pairs
     - bit 0's net moves to its tie-low, bit 1's to its tie-high

That is 14 gates (5 INVx2, 5 NOR2x1, 3 OAI22x1, 1 AOI22x1) and 3 SDFHx1 of groups g001 (the register block's own,
4.8 um from its centre), g037 and g038 (the grid groups 15 and 16 um west and east of it). No input of a used gate
stays on a tie net, and no NAND2, XOR2, BUF, second flop or clock gate of these groups was needed. The inverter on
hrdata[5]'s old idle term (_122460_) is left without a load, since nothing may be removed.

Before any layout work, the stage wrote the rewired netlist, and the same random runs found no endpoint that
differs from the reference netlist with the three spare flops standing for the new registers (``make
config-done-match``, 0 changed and 0 new in every round). With OAI22's A2 and B2 swapped in a copy of the mapping,
the match fails on hrdata[5] (1 changed endpoint), so the check sees a wrong mapping.

The ECO stage
-------------

The stage checks that each used spare still has every input on its group's tie nets, lifts dont_touch around each
move and sets it again, moves the pins of the mapping, gives each flop the hclk leaf and scan enable of the
nearest chain 15 flop and stitches it into chain 15 after that flop, moves the two version bits, and proves that no
cell changed master, place, orientation or status. It then destroys the wires of the 47 touched nets (17 new, 12
design nets with new or lost pins, three hclk leaves, three scan links, three scan-enable nets, the six tie nets of
the three groups, the two version nets and the two unloaded tie outputs of their pairs), brings the global route up to date, runs the detailed router and extracts.

.. code-block:: text

   eco: spare_g038_dff0 as u_ahb_regs.config_pending_last$_SDFF_PP0_ after u_ahb_regs.u_config_sender.transfer\[29\]$_DFFE_PP_, clocked from clknet_leaf_10_hclk, 1.6 um away
   eco: spare_g037_dff0 as u_ahb_regs.irq_status[5]$_SDFF_PP0_ after u_ahb_regs.u_counter_receiver.captured\[44\]$_SDFFE_PP0P_, clocked from clknet_leaf_0_hclk, 1.4 um away
   eco: spare_g001_dff0 as u_ahb_regs.irq_enable[5]$_SDFFE_PP0P_ after u_ahb_regs.u_counter_receiver.captured\[62\]$_SDFFE_PP0P_, clocked from clknet_leaf_6_hclk, 0.9 um away
   eco: _122647_/C2 now on eco_config_done_irq_with5
   eco: _122535_/A2 now on eco_config_done_read5_idle_all
   eco: version bit 0 now 0, net _029092_ on u_ahb_regs.g_version\[0\].u_pair.u_tie_low
   eco: version bit 1 now 1, net _029115_ on u_ahb_regs.g_version\[1\].u_pair.u_tie_high
   spares_used 17
   nets_touched 47
   cells_changed 0
   hclk_chain_flops 206
   router_violations 0
   antenna_violations 0

The stage takes 16 s. Each of the three leaves now has 16 sinks. The stage's own timing of the new endpoints on
its extraction gave setup slacks of +644.7 ps (hrdata[5]) and more at SS, and hold slacks of +22.6 ps (the scan
input of config_pending_last) and more at FF, so no hold or slew fix was needed.

Holding more masks
------------------

The new nets run up to M7, as the flow's routing does. We tried to keep them at or below M5, so that M6 and M7
would stay release 1.3's. The detailed router's own top layer cannot do it: with -top_routing_layer M5 it routed
again every one of the 11,415 nets that has wire above M5 (DRT-9675) and ended with 106,396 violations after 16
minutes, and the run stopped at extraction. A limit of M5 on the global route alone (set_routing_layers, with the
capacity of M6 and M7 set to zero) gave the same wires as no limit, M6 and M7 included, since the incremental
global route kept its grid. So the ECO routes on M2 to M7, and the frozen table holds V7, M8, V8 and M9, which only
the power grid uses.

Sign-off of the ECO's configuration
-----------------------------------

signoff/sardana_glm_config_done.toml takes the locked limits, release 1.3's goal (synth_cells at most 95,000), the
patched RTL and bench, the reference and final netlists, and this [frozen] table against release 1.3's final DEF:

.. code-block:: text

   [frozen]
   start = "build/flow/final/sardana_glm.def"
   keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
   layers = ["V7", "M8", "V8", "M9"]

.. code-block:: text

   PASS  frozen       9 of 9 items passed
           base_layers 0 changes, ports 0, pins 0, pin_order 0, outline 0, layer/V7 0, layer/M8 0, layer/V8 0, layer/M9 0
   PASS  goals        8 of 8 items passed
           cells_added 0 (at most 0), cells_removed 0 (at most 0), cells_resized 0 (at most 0),
           cells_moved 0 (at most 0), nets_rerouted 45 (at most 300), synth_cells 92970 (at most 95000)
   PASS  equiv        6 of 6 items passed

The check counts 45 rerouted nets against the stage's 47 touched ones. The two others are the single-pin nets of
the version pairs' unloaded outputs, which have no wire before or after, and no net that the stage left alone was
rerouted. The equivalence check proved the final netlist equal to the reference netlist, the spare flops paired
with the new registers without any setting, and the RTL check passed 7 of 7.

Paths through the new logic
---------------------------

``make config-done-paths`` times the final DEF with the sign-off run's parasitics through the outputs of the 17
used spares:

.. code-block:: text

   SS setup   phase_word[6] -> hrdata[5]                     +659.3 ps
              hwdata[5] -> spare_g037_dff0 (irq_status[5])   +950.4 ps
              hresetn -> spare_g001_dff0 (irq_enable[5])     +998.0 ps
              irq_status[0] -> irq (through g038 oai22)      +2,023.2 ps
   FF hold    hwdata[5] -> spare_g001_dff0 (irq_enable[5])   +26.5 ps
              spare_g001_dff0 -> captured[59]/SI (scan link) +40.5 ps
              spare_g038_dff0 -> pivot_floor[13]/SI          +44.9 ps
              spare_g037_dff0 -> captured[12]/SI             +47.7 ps

The read of bit 5 is now hclk's worst setup path at every corner (+659.3 ps at SS, against release 1.3's worst of
+677.8 ps on another read), since it passes the OAI22 and NOR2 of g001 and the wire from the group to the output's
AOI21. The design's worst slacks are elsewhere and are given in run record signoff-10.

Masks
-----

``make config-done-masks`` compares the two final DEFs net by net and XORs the two GDS files layer by layer
(scripts/mask_diff.py, run record Mask diff 1). No component differs (249,626). 30 nets have changed connections
and 17 are new, all on the stage's list.

.. code-block:: text

   layer  kind     changed   nets  eco  other  added  removed
   M1     routing  yes         43   43      0    105       88
   V1     cut      yes         43   43      0    105       88
   M2     routing  yes         45   45      0    587      445
   V2     cut      yes         44   44      0    241      167
   M3     routing  yes         44   44      0    568      393
   V3     cut      yes         32   32      0    106       63
   M4     routing  yes         32   32      0    229      115
   V4     cut      yes         11   11      0     39        8
   M5     routing  yes         11   11      0    112       12
   V5     cut      yes          6    6      0     21        0
   M6     routing  yes          6    6      0     38        0
   V6     cut      yes          2    2      0      4        0
   M7     routing  yes          2    2      0      6        0
   V7, M8, V8, M9, V9, Pad     no
   GDS layers with XOR area: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7

So release 1.4 needs 12 new masks, V1 to M7. M1 differs in the DEF but not in the GDS, because the moved via landing
pads lie inside the cells' pins. No layer changed because the router moved a neighbour: every changed net is one
that the stage touched. The changed shapes lie between x = 26.6 and 88.5 um and y = 161.1 and 172.1 um, in the
north strip above slices 0 and 1.

DRC windows
-----------

The sign-off run's DRC draws 98 of the die's 486 windows. ``make config-done-windows`` finds that three of them hold
changed shapes, and every added shape in them is drawn in the window's layout:

.. code-block:: text

   window83   28.440 164.661 39.312 174.864   11 layers  779 shapes  448/448 added seen
   window86   38.120 164.661 48.997 174.876   13 layers  710 shapes  442/442 added seen
   window87   67.161 164.661 78.021 174.656    7 layers   30 shapes    19/19 added seen
   changed shapes in no drawn window: 2068 of 3540

On the grid of 27 by 18 windows (9.68 by 9.72 um), the changed shapes touch 12 windows: columns 2 to 9 of the top
row (y 165.24 to 174.96 um) and columns 3 to 6 of the row below. The run drew columns 3, 4 and 7 of the top row. It
did not draw columns 2, 5, 6, 8 and 9 of the top row or any of the row below, so 2,068 changed shapes, among them
the whole of g038's logic (column 6), were not checked by DRC. The sign-off command's --seed draws other windows:
eight more draws (run record DRC draws 1) drew 11 of the 12, and left 14 changed shapes in window (8, 17) undrawn.

Not checked
-----------

- The DRC of the nine windows above that the run did not draw; eight more draws took eight of them (run record DRC
  draws 1).
- The mapping was made by hand. The random runs and the sign-off's equivalence and RTL checks show that it is
  right; no tool computed it, and no other mapping was compared for fewer spares or shorter wires.
- The ECO's wires reach M7, so M6 and M7 could not be held (above).
