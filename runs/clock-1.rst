Clock tree 6 and clock ECO 1: the pix_clk tree to its skew and SRAM lead bounds
=============================================================================

On route 3 the clock report failed: the pix_clk registers spread over 62.6 ps at SS against 30 ps, and five of the
six SRAMs led their launching registers by only 28.7 to 39.6 ps against 60 +- 20 ps. The report now lists every
register under the nearest clock gate above it (``scripts/clock_report.tcl``, groups section), with the gate's
place, the distance from the gate to the group's centre, the buffer levels below the gate, and the arrivals at SS
and FF. We read it at four points of route 3's flow: after the tree before repair, after the tree stage's repair
(both on placement estimates), on the global route's estimate, and on the extracted parasitics.

What the table showed
---------------------

- Repair does not move the clocks. Before and after the tree stage's repair the group means agree to 0.5 ps and
  the skew is 48.2 against 48.9 ps (placement estimates).
- On placement estimates the tree builder balances the 28 gated groups well (means 355 to 359 ps at SS, one at
  365), although the gates stand in one block under the pix_clk pin and their groups lie up to 243 um away. Three
  groups are late: the 553 ungated registers up to 400 ps, the counter gate's 96 registers at 386 ps, and the
  pixel input at 365 ps.
- The ungated registers are late where the SRAMs are tapped. Four SRAM clock buffers hang on one net of the tree
  (clknet_4_1_0), each at the end of a wire of about 100 um from that net to its buffer beside the SRAM pin, and
  the leaves below that net reach 396 to 400 ps.
- The counter gate stands where placement put it, one level from its registers, and the builder balances its
  clock pin as if it were a register, so its group comes a gate delay and a leaf later (30 ps).
- After routing every group comes earlier, by 16 to 47 ps, and by different amounts: the product generator moves
  from 356 to 308 ps and the combiner's values from 356 to 340 ps. Balance on placement estimates does not survive
  extraction. The global route's estimate does not predict it either (ctx0 377 against ctx1 357 ps there, 336
  against 322 routed).

.. code-block:: text

   Route 3, clock report on the extracted parasitics (signoff-2's layout)
   FAIL pix_clk  slow   22087 sinks  insertion 302.0 / 327.5 / 364.7 ps (least, mean, most)  skew 62.6 ps (bound 30)
   ok   pix_clk  fast   22087 sinks  insertion 183.6 / 195.2 / 208.7 ps (least, mean, most)  skew 25.1 ps (bound 30)

.. list-table:: Groups of route 3 by clock gate: gate place, distance to the group's centre, and register arrivals (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Gate at (um)
     - To centre (um)
     - Buffers below gate
     - SS on placement (mean)
     - SS routed (least / mean / most)
     - FF routed (least / mean / most)
     - SS after the ECO (least / mean / most)
   * - pix_clk ungated
     - 553
     - 136.1, 183.6
     - 155.8
     - 9-9
     - 372.3
     - 320.0 / 342.4 / 364.7
     - 189.1 / 198.1 / 208.7
     - 327.1 / 339.6 / 352.0
   * - u_ahb_regs.u_counters.u_counter_gate
     - 96
     - 23.4, 169.7
     - 1.3
     - 1-1
     - 385.7
     - 358.8 / 359.6 / 360.3
     - 204.6 / 205.3 / 206.1
     - 326.8 / 328.9 / 330.6
   * - u_block_bank.u_gate
     - 588
     - 128.0, 180.5
     - 158.2
     - 5-5
     - 359.5
     - 314.7 / 325.4 / 329.2
     - 188.4 / 195.5 / 199.8
     - 326.4 / 334.3 / 342.6
   * - u_coef_out.g_entry[0].u_entry_gate
     - 138
     - 130.2, 180.5
     - 165.8
     - 4-4
     - 356.0
     - 316.9 / 319.8 / 323.1
     - 190.4 / 192.4 / 195.8
     - 329.3 / 332.0 / 344.4
   * - u_coef_out.g_entry[10].u_entry_gate
     - 138
     - 132.3, 180.5
     - 165.8
     - 5-5
     - 355.4
     - 310.9 / 313.8 / 317.8
     - 187.2 / 189.3 / 191.6
     - 331.1 / 337.8 / 342.7
   * - u_coef_out.g_entry[11].u_entry_gate
     - 138
     - 134.5, 180.5
     - 163.6
     - 5-5
     - 355.3
     - 330.9 / 333.5 / 336.8
     - 196.6 / 199.9 / 203.7
     - 329.4 / 334.9 / 341.4
   * - u_coef_out.g_entry[12].u_entry_gate
     - 138
     - 136.6, 180.5
     - 161.6
     - 4-4
     - 356.8
     - 319.7 / 323.4 / 326.7
     - 191.2 / 194.0 / 198.5
     - 331.0 / 336.2 / 343.9
   * - u_coef_out.g_entry[13].u_entry_gate
     - 138
     - 138.8, 180.5
     - 159.6
     - 4-4
     - 354.8
     - 317.8 / 322.5 / 328.3
     - 193.3 / 196.3 / 199.7
     - 330.5 / 340.0 / 345.3
   * - u_coef_out.g_entry[14].u_entry_gate
     - 138
     - 141.0, 180.5
     - 157.5
     - 4-4
     - 357.9
     - 324.3 / 327.2 / 332.8
     - 189.9 / 194.6 / 199.6
     - 332.3 / 339.4 / 343.4
   * - u_coef_out.g_entry[15].u_entry_gate
     - 138
     - 143.1, 180.5
     - 153.4
     - 4-4
     - 356.2
     - 317.3 / 320.7 / 324.3
     - 190.6 / 194.1 / 197.4
     - 336.7 / 340.5 / 343.1
   * - u_coef_out.g_entry[1].u_entry_gate
     - 138
     - 128.0, 180.0
     - 167.6
     - 4-4
     - 355.6
     - 317.9 / 322.8 / 328.1
     - 195.3 / 197.5 / 199.7
     - 330.9 / 337.4 / 345.0
   * - u_coef_out.g_entry[2].u_entry_gate
     - 138
     - 130.2, 180.0
     - 165.6
     - 4-4
     - 356.7
     - 319.9 / 325.4 / 328.9
     - 194.1 / 197.3 / 200.1
     - 327.7 / 338.0 / 346.8
   * - u_coef_out.g_entry[3].u_entry_gate
     - 138
     - 132.3, 180.0
     - 164.5
     - 5-5
     - 355.7
     - 327.2 / 331.7 / 336.0
     - 196.2 / 198.8 / 201.4
     - 336.4 / 341.4 / 345.2
   * - u_coef_out.g_entry[4].u_entry_gate
     - 138
     - 134.5, 180.0
     - 163.0
     - 5-5
     - 355.8
     - 324.9 / 327.6 / 330.6
     - 195.1 / 198.1 / 199.8
     - 331.0 / 335.9 / 342.8
   * - u_coef_out.g_entry[5].u_entry_gate
     - 138
     - 136.6, 180.0
     - 160.7
     - 5-5
     - 355.9
     - 323.8 / 325.3 / 327.4
     - 194.5 / 195.9 / 197.8
     - 331.0 / 333.4 / 343.5
   * - u_coef_out.g_entry[6].u_entry_gate
     - 138
     - 138.8, 180.0
     - 159.6
     - 4-4
     - 356.1
     - 318.9 / 322.0 / 324.9
     - 190.2 / 192.6 / 194.5
     - 325.6 / 331.9 / 342.6
   * - u_coef_out.g_entry[7].u_entry_gate
     - 138
     - 141.0, 180.0
     - 157.3
     - 4-4
     - 356.6
     - 318.9 / 321.2 / 323.3
     - 194.1 / 196.3 / 198.4
     - 329.0 / 336.0 / 346.7
   * - u_coef_out.g_entry[8].u_entry_gate
     - 138
     - 143.1, 180.0
     - 155.4
     - 4-4
     - 356.0
     - 314.9 / 317.3 / 320.2
     - 187.5 / 189.4 / 191.5
     - 332.5 / 339.1 / 345.0
   * - u_coef_out.g_entry[9].u_entry_gate
     - 138
     - 128.0, 179.4
     - 168.9
     - 5-5
     - 356.3
     - 330.0 / 333.0 / 336.3
     - 198.0 / 200.2 / 202.7
     - 335.2 / 340.1 / 344.5
   * - u_coef_out.u_output_gate
     - 138
     - 130.2, 179.4
     - 177.3
     - 4-4
     - 357.0
     - 317.3 / 321.6 / 331.2
     - 192.9 / 195.9 / 202.4
     - 325.7 / 332.8 / 343.0
   * - u_line_acc.u_gate
     - 1339
     - 132.3, 179.4
     - 199.5
     - 6-6
     - 355.5
     - 315.0 / 319.0 / 322.2
     - 192.3 / 195.0 / 199.0
     - 330.6 / 341.9 / 345.4
   * - u_pixel_in.u_gate
     - 239
     - 134.5, 179.4
     - 190.9
     - 5-5
     - 365.5
     - 321.2 / 326.3 / 330.5
     - 194.1 / 197.8 / 201.6
     - 328.5 / 331.6 / 336.8
   * - u_product_gen.u_gate
     - 1379
     - 136.6, 179.4
     - 243.1
     - 5-5
     - 355.7
     - 302.0 / 308.4 / 312.6
     - 187.0 / 190.0 / 191.6
     - 331.9 / 341.6 / 344.6
   * - u_solver.g_context[0].u_context.u_clock_gate
     - 4165
     - 138.8, 179.4
     - 179.9
     - 6-6
     - 355.2
     - 327.4 / 336.0 / 343.7
     - 196.8 / 201.5 / 207.1
     - 322.9 / 335.2 / 345.2
   * - u_solver.g_context[1].u_context.u_clock_gate
     - 4165
     - 141.0, 179.4
     - 143.5
     - 5-5
     - 355.3
     - 311.1 / 321.7 / 329.5
     - 187.2 / 193.5 / 201.3
     - 328.4 / 335.8 / 344.5
   * - u_solver.g_context[2].u_context.u_clock_gate
     - 4165
     - 143.1, 179.4
     - 75.2
     - 4-4
     - 355.8
     - 320.1 / 331.1 / 337.3
     - 183.6 / 190.7 / 195.8
     - 328.9 / 334.0 / 344.6
   * - u_solver.u_clock_gate
     - 260
     - 128.0, 178.9
     - 97.7
     - 4-4
     - 358.3
     - 327.9 / 332.5 / 336.4
     - 197.0 / 199.4 / 202.4
     - 332.3 / 339.9 / 345.4
   * - u_window_comb.u_lane_gate
     - 888
     - 130.2, 178.9
     - 82.8
     - 4-4
     - 356.2
     - 326.0 / 330.4 / 335.7
     - 194.0 / 196.4 / 198.8
     - 330.1 / 339.8 / 344.2
   * - u_window_comb.u_pair_gate
     - 1136
     - 132.3, 178.9
     - 135.2
     - 5-5
     - 355.6
     - 318.7 / 324.9 / 327.2
     - 187.9 / 192.3 / 196.7
     - 328.1 / 335.6 / 344.5
   * - u_window_comb.u_values_gate
     - 768
     - 134.5, 178.9
     - 130.8
     - 5-5
     - 355.8
     - 330.1 / 340.4 / 345.5
     - 191.6 / 199.6 / 203.8
     - 330.5 / 335.4 / 344.6

Attempt 1: the tree's structure (clock tree 6)
----------------------------------------------

Three changes to the tree stage, judged on the tree and the global route of the same placement (place-4's
settings, rebuilt identically):

- Each SRAM clock buffer stands beside the driver of its tap and drives the long wire to the SRAM pin itself, so a
  tap sees one buffer pin and no long wire. The tap trials move the buffer with the tap.
- Gates of 96 registers and more go under the root (``CTS_ROOT_GATE_MIN_SINKS`` 96), which takes in the counter
  gate.
- The tree's nets are kept out of repair (set_dont_touch on the nets of the clock buffers, gates and SRAM
  buffers), since repair must not move the arrivals that the tree and the taps were set for.

.. list-table:: Attempt 1 against route 3 (pix_clk skew at SS and FF, ps)
   :header-rows: 1

   * - Point
     - Route 3
     - Attempt 1
   * - Tree stage, placement estimates
     - 48.9 / 35.4
     - 17.3 / 25.8
   * - Global route estimate
     - 62.6 / 35.9
     - 39.9 / 28.7
   * - Routed, extracted
     - 62.6 / 25.1
     - 41.3 / 21.7
   * - SRAM leads at SS, routed
     - 28.7 to 43.5 (five fail)
     - 47.1 to 80.2 (one fails)
   * - Setup SS / hold FF at the route stage
     - +33.3 / +7.7
     - +27.1 / +9.8

On the tree the structure now meets the bounds (all six leads between 46.9 and 79.8 ps, 17.3 ps of skew), and the
global route had no overflow. The drift from placement estimates to extraction remains, so detailed routing went
ahead to measure it.

Attempt 2: clock ECO on the extracted parasitics (eco stage)
------------------------------------------------------------

``flow/scripts/clock_eco.tcl`` runs on the routed design with its extracted parasitics. It groups the register
clock pins by the cell that drives them (the tree's leaf buffers, and the gates that drive registers directly), takes the latest leaf mean as the
target, and puts delay cells (BUFx2 in RVT, LVT and SLVT, about 25, 18 and 14 ps at SS) ahead of each leaf that
is more than 3 ps early. Each SRAM clock gets cells in the same way until it leads its registers' mean by 60 ps.
Three passes measure the cells' delays anew from the last pass's gains and swap a chain's cells to a slower Vt
where the lack is smaller than a cell. The new cells are legalized with every other cell locked, their nets and
the nets they split are routed again, and the design is extracted. Hold is then repaired on the new parasitics
with the clock cells and nets kept out, and the 14 endpoints that repair left within its 10 ps margin (RSZ-0064)
get a BUFx2 ahead of their pin; those are routed and extracted again. A version that repeated the balancing after
each extraction, with hold repair each time and the clock cells left free, diverged (leaf means 302 to 401 ps after
four rounds) and was dropped.

.. code-block:: text

   eco figures (attempt 1's route)
   pass_1_leaf_means_ps 286.8 to 327.1
   pass_3_leaf_means_ps 322.8 to 342.4
   routed_leaf_means_ps 324.0 to 351.8
   delay_cells 1259, hold_cells 14, rerouted nets 1408 and 28, route_violations 0, antenna_violations 0
   setup_worst_slow_ps 21.2, hold_worst_fast_ps 10.1

   clock report on the ECO's extraction
   ok   pix_clk  slow   22087 sinks  insertion 322.9 / 336.4 / 352.0 ps (least, mean, most)  skew 29.1 ps (bound 30)
   ok   pix_clk  fast   22087 sinks  insertion 190.3 / 200.6 / 213.4 ps (least, mean, most)  skew 23.1 ps (bound 30)
   ok   u_block_bank.u_bank0_sram0.u_macro   slow  clock 283.4 ps, 384 registers at 336.4 ps mean, lead 53.1 ps
   ok   u_block_bank.u_bank1_sram0.u_macro   slow  clock 287.6 ps, 384 registers at 336.4 ps mean, lead 48.8 ps
   ok   u_block_bank.u_bank1_sram1.u_macro   slow  clock 277.6 ps, 384 registers at 336.8 ps mean, lead 59.2 ps

The whole clock report passes: skew 29.1 ps at SS and 23.1 ps at FF, all six SRAM leads 48.8 to 59.2 ps at SS
and 34.5 to 41.2 ps at FF, clock slew 57.7 ps at the registers. The margin on the skew bound is 0.9 ps, so a small
change of the routes can break it again. Hold at FF is +10.1 ps on the flow's extraction (route 3: +7.7 on the
same extraction, +8.5 in signoff-2); SRAM hold at FF was 25.3 to 36.4 ps in signoff-2, and the closing sign-off
run gives it after the ECO. The closing sign-off run gives the figures on sign-off's own extraction.

Not checked here: the ECO's leaf balance at TT; how the skew holds under sign-off's extraction, which the clock
report does not read (it reads the flow's SPEF).

After sign-off 3: the SRAM clock buffers split (route 5)
--------------------------------------------------------

Sign-off 3 failed on the drop at two SRAM clock buffers that attempt 1 had placed together beside one tap's driver
(record signoff-3). Each SRAM now has a BUFx4 beside its tap for the long wire and its BUFx8 beside the pin for the
pin's load (commit a60fd09). On the same placement, through the tree, global route, route and the ECO:

.. list-table:: Clock report on the ECO's extraction (ps)
   :header-rows: 1

   * - Figure
     - Route 4 (attempt 2)
     - Route 5
   * - pix_clk skew, SS / FF
     - 29.1 / 23.1
     - 22.7 / 22.5
   * - pix_clk insertion at SS, least / mean / most
     - 322.9 / 336.4 / 352.0
     - 324.7 / 337.3 / 347.3
   * - SRAM leads at SS / FF
     - 48.8 to 59.2 / 34.5 to 41.2
     - 57.8 to 63.5 / 40.8 to 43.2
   * - SRAM hold at FF, worst input of each SRAM
     - 14.4 to 45.3
     - 23.0 to 46.1
   * - Delay cells, hold cells of the ECO
     - 1,259, 14
     - 1,313, 12
   * - Setup SS / hold FF, flow's extraction
     - +21.2 / +10.1
     - +33.5 / +10.0

The buffer beside the pin makes the SRAM path's delay depend less on the tap's place, so the ECO hits the lead
target within 4 ps, and the leaf means end 327.8 to 347.1 ps (19.3 ps apart, 27.8 in route 4).
