ECO flat interrupt 1: IRQ_STATUS bit 4 on release 1.1's routed design
=====================================================================

Release 1.2 adds IRQ_STATUS and IRQ_ENABLE bit 4, FLAT (Sardana-GLM interface, Interrupts). It was made as a
functional ECO on release 1.1's final database, which ``make final`` rebuilds from release 1.1's unchanged RTL and
scripts. ``make flat-irq-final`` applies eco/flat_irq/rtl.patch to a copy of the RTL, synthesizes it with release
1.1's synthesis script, computes the patch (scripts/eco_cones.py) and runs the ECO stage
(flow/scripts/eco_flat_irq.tcl) at eight threads. The figures below come from the build in the working tree at
commit 8f826d5 and were repeated exactly by the clean-checkout run signoff-7.

The cones
---------

The patch simulates release 1.1's final netlist (112,092 cells without fill) and the patched copy's synthesized
netlist (92,754 cells) from the same random values on every register, SRAM output and input port, four rounds of
16,384 values. Four endpoints differ or are new, in every round:

.. code-block:: text

   eco_cones: 2 changed and 2 new endpoints, 34 cells, 55 nets shared
   eco_cones: changed ('port', 'hrdata[4]')
   eco_cones: changed ('register', 'u_ahb_regs.irq$_SDFF_PP0_')
   eco_cones: new ('register', 'u_ahb_regs.irq_enable[4]$_SDFFE_PP0P_')
   eco_cones: new ('register', 'u_ahb_regs.irq_status[4]$_SDFF_PP0_')

The new netlist's cones of these endpoints were taken down to registers, ports and 55 nets that the routed design
already has. A net is taken over only when its support is the same set of at most 16 leaves and both nets agree on
every value of it. The shared nets are mostly the existing inverted copies of counter_transfer[95:80] and
counter_copy[95:80], the decoded phase_word and the buffered reset, so the cones came to 34 cells:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Cells of its cone
   * - irq_status[4] (new)
     - 16 XOR2 on the count and its copy, two OR4 and two OR5, OA21, OA331, NAND2 and INV for the clear: 24
   * - irq_enable[4] (new)
     - AO33 on the write decode and hwdata[4]: 1
   * - irq
     - two AO332 and two INV on the new flops' outputs: 4
   * - hrdata[4]
     - three OA332, AO32 and INV, the read multiplexer of bit 4: 5

Equivalence of the result with the patched netlist is the sign-off command's equiv check, which passed (below).

The ECO stage
-------------

The stage reads the database with its SPEF, makes the 34 cells and the two flops (SDFHx1_ASAP7_75t_L, the scan
twin of the synthesized DFFHQNx1), moves the D input of irq and the input of hrdata[4]'s output buffer to the new
cones, and removes the gates left without loads. Each new flop takes the clock leaf and scan_en net of the nearest
flop of chain 15 and is stitched in after it:

.. code-block:: text

   eco: u_ahb_regs.irq_enable\[4\]$_SDFFE_PP0P_ after u_ahb_regs.pivot_floor\[16\]$_SDFFE_PP0P_, clocked from clknet_leaf_15_hclk, 1.4 um away
   eco: u_ahb_regs.irq_status\[4\]$_SDFF_PP0_ after u_ahb_regs.pivot_floor\[24\]$_SDFFE_PP1P_, clocked from clknet_leaf_15_hclk, 5.4 um away

The old cones of irq and hrdata[4] lost seven gates: AO32 _108430_, OA332 _126437_ and _126438_, INV _126440_,
AO332 _127064_, OR2 remap15086 and AND3 remap15087. The other gates of those cones also feed other endpoints and
stay. With every start cell LOCKED, the fillers and decaps were taken out, the new cells were legalized on free
sites, and every start filler that no new cell overlaps was put back under its own name; 46 start fillers gave way,
and new ones fill the gaps left. The wires of the 111 nets that the stage touched (the new nets, the shared nets
with a new load, the rewired scan links, the clock leaf and the nets of the removed gates) were destroyed, and the
incremental global route and the detailed router routed them again with no violation. No endpoint of the new logic
came within the flow's 10 ps hold margin, so no delay cell was added. The stage took 13 s.

.. list-table::
   :header-rows: 1

   * - Figure (ECO stage, flow's extraction)
     - Release 1.1 database
     - After the ECO
   * - Setup WNS, SS / FF
     - +23.6 / +286.4 ps
     - +23.6 / +286.4 ps
   * - Hold WNS, SS / FF
     - +21.2 / +10.1 ps
     - +21.2 / +10.1 ps
   * - Cells added, removed, moved
     -
     - 36 (34 logic cells and 2 flops), 7, 0
   * - Chain 15
     - 201 flops
     - 203 flops

The frozen check
----------------

Against release 1.1's final DEF with keep = ports, pins, pin_order, outline, placement and clock_tree, and no
except list, the check named exactly the removed gates and the new flops:

.. code-block:: text

   FAIL  frozen       4 of 6 items passed, 167 s
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           fail placement: 7 changes: _108430_ (removed), _126437_ (removed), _126438_ (removed), _126440_ (removed), _127064_ (removed) and 2 more
           fail clock_tree: 2 changes: u_ahb_regs.irq_enable[4]$_SDFFE_PP0P_ (added), u_ahb_regs.irq_status[4]$_SDFF_PP0_ (added)
   figures: cells_added=36 cells_removed=7 cells_resized=0 cells_moved=0 nets_rerouted=124

The check does not count fill cells, so the displaced fillers need no entry. With those nine names in the except
list (signoff/sardana_glm_flat_irq.toml) it passes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 255 s
           note: placement: frozen.except allows 7 changes
           note: clock_tree: frozen.except allows 2 changes

The check counts 124 rerouted nets against the stage's 111 touched ones, so the detailed router changed the wires
of 13 nets that the stage had left in place. Against the ECO's goals: cells_moved 0 (at most 0), cells_added 36
(at most 300), cells_removed 7 (at most 100), nets_rerouted 124 (at most 1,200).

Paths through the new logic
---------------------------

``make flat-irq-paths`` times the final DEF with the sign-off run's parasitics at SS and FF and reports the worst
paths through the outputs of the new cells and flops. The worst setup path at SS is the qualified crossing from the
pix_clk side's counter_transfer[85] to irq_status[4], at +321.2 ps under its maximum delay; the read path from
phase_word[5] to hrdata[4] has +655.6 ps. The worst hold path at FF is hwdata[4] to irq_enable[4], at +17.0 ps,
then the new scan links irq_enable[4] to the echo synchronizer's first stage (+30.3 ps) and irq_status[4] to
pivot_floor[26] (+31.8 ps). The design's worst slacks stay release 1.1's: setup +32.4 ps at SS and hold +8.7 ps at
FF, neither through the new logic. The read path to hrdata[4] is now the worst setup path captured by hclk (+655.6 ps
at SS, against +681.8 ps for release 1.1's worst), since its read multiplexer of bit 4 is now the ECO's own cells; hold at FF stays +10.7 ps on hclk.

Not checked
-----------

* The random runs only choose the endpoints; an endpoint that changed only on values that no random run drew would
  have been missed. The sign-off command's equivalence check of the final netlist with the patched netlist covers
  that, and passed.
* The chain position of the new flops was chosen by distance alone; the scan shift run passes on every chain.
