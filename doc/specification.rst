Sardana-GLM specification
=========================

Sardana-GLM is the gray-level matching engine of one imaging column of a darkfield wafer inspector. For every 32x32
window of a swath, stepped 16 pixels in x and y, it fits the affine map from the three reference detector channels
to each of the three test channels, and sends three gains and an offset per test channel to the defect comparator.
Pixels arrive two per cycle per channel on pix_clk at 1.0 GHz and are never stalled. Configuration and status sit
on a 32-bit AHB-Lite port on hclk (400 MHz, asynchronous to pix_clk). The block is implemented flat as one level,
sardana_glm, in ASAP7, with six 64x256 SRAMs and about 50,000 placed cells.

The ports, the pixel and coefficient streams, the arithmetic, the registers and the resets are specified in the
interface document (Sardana-GLM interface). This document gives the design behind them, the sizes and margins, and
the rules that each unit keeps. The statement of work is the source of every target. The floorplan and its
derivation are in the floorplan document (Sardana-GLM floorplan).

Data flow
---------

A swath line is 1,024 pixels, so it takes 512 beats, and it holds 64 block columns of 8 beats. A block row is 16
lines (8,192 cycles at full rate) and carries 63 windows, so windows come at one per 130 cycles on average.

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Work
   * - Pixel input
     - glm_pixel_in
     - Registers pix_* at the boundary, applies the marker rules, counts beats, block columns, lines and block rows,
       holds the swath's configuration, and announces window rows.
   * - Product generator
     - glm_product_gen
     - Per pixel, the 6 products R_i*R_j (i <= j), the 9 products R_i*T_k and the 6 channels, and the sum of each
       term over the beat's two pixels.
   * - Line accumulators
     - glm_line_acc
     - 21 accumulators, each adding the beat's term to its own value in one cycle, cleared at the first beat of each
       block column. The line sum of a block column is held for the banks.
   * - Block-sum banks
     - glm_block_bank
     - Two banks of three glm_sram_64x256. Entry = block column. Read-modify-write of each block column every line,
       and reads for the combiner.
   * - Window combiner
     - glm_window_comb
     - Reads a block column from both banks, forms vertical pairs and window sums, the centered covariances and
       means, converts them to FP32, and watches the read deadlines.
   * - Solver
     - glm_solver, glm_solver_ctx
     - CONTEXTS contexts, each with one fused unit (glm_fp_fused) and WINDOWS register sets, and one reciprocal
       unit (glm_fp_recip) that the contexts share. Runs the fixed LDL^T sequence and the flat-window rule.
   * - Coefficient output
     - glm_coef_out
     - 16-beat FIFO and the valid/ready stream.
   * - Registers
     - glm_ahb_regs
     - AHB-Lite subordinate, configuration, counters, interrupt and both clock-domain crossings. From release 1.3
       it also holds the eight tie pairs of ID's version byte.

The library cells stand behind wrappers, each in its own file: glm_sram_64x256 (fakeram7_64x256), glm_clock_gate
(ICGx2_ASAP7_75t_L, test enable on scan_en), glm_sync (two-flop synchronizer), glm_reset_sync and, from release
1.3, glm_version_pair (TIEHIx1_ASAP7_75t_R and TIELOx1_ASAP7_75t_R, one bit of the version byte).

Term order
~~~~~~~~~~

Every unit from the product generator to the combiner uses one order for the 21 terms, here called fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Fields
     - Term
   * - 0 to 5
     - R0R0, R0R1, R0R2, R1R1, R1R2, R2R2
   * - 6 to 14
     - R_i*T_k at field 6 + 3i + k
   * - 15 to 20
     - R0, R1, R2, T0, T1, T2

The sizes follow from 10-bit pixels. A product is at most 1023^2 (20 bits) and a beat's sum of two is 21 bits. A
block column's line sum over 16 pixels fits 24 bits for products and 14 bits for channels. A block sum over 256
pixels fits 28 bits (256 x 1023^2 = 267,911,424 < 2^28), and a window sum over 1,024 pixels fits 30 bits for
products and 20 bits for channels. The centered covariance N*S_xy - S_x*S_y lies between -2^40 and 2^40, so it
takes 41 bits signed.

Block-sum banks and their schedule
----------------------------------

An entry is one block column's 21 block sums. Field f sits in SRAM f div 7 of its bank, at bits 28(f mod 7) to
28(f mod 7) + 27, so each SRAM holds seven fields in its low 196 bits, and the upper 60 bits are written as zero.
Slice i of the floorplan holds SRAM i of both banks, so the read-modify-write and the vertical add of seven fields
stay in front of that slice's pins.

Block rows take the banks in turn. Every block row has a 4-bit sequence number, and its bank is bit 0 of it. The
number advances when a block row completes, and carries on across swaths, so a swath that starts right after
another never writes the bank that holds the previous swath's last complete block row. A block row that is
abandoned, or cut off by the end of its swath, leaves the number unchanged, and the next block row reuses its bank.

Read-modify-write
~~~~~~~~~~~~~~~~~

Each block column's line sum arrives as an event from the line accumulators, at most once every 8 cycles, and is
held stable until the next. Its read-modify-write has priority on the bank port and a fixed timing from the event
in cycle t:

- line 0 of a block row writes the line sum, zero-extended, in cycle t (no read, which is the clear);
- every later line reads the entry in cycle t, adds the line sum in cycle t+1 and writes in cycle t+2.

So the read-modify-write of a bank uses at most two port cycles in eight, and a write happens exactly once per
block column per line. Line starts need not be aligned to any frame, since each column is scheduled from its own
event (review case on the slot frame, second review).

Combiner reads
~~~~~~~~~~~~~~

The combiner reads one address from both banks in the same cycle, granted only in a cycle where neither bank port is
taken by a read-modify-write. The SRAM output is valid in the next cycle, and the combiner adds the two banks'
fields there (the vertical pair), straight from the macro outputs. The combiner keeps the vertical pair of the
previous column, so a window needs one new column: window 0 reads columns 0 and 1, and window c reads column c+1.

Window rows and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~~

Window row r of a swath needs block rows r and r+1 of that swath. The pixel input announces it at the first beat of
line 15 of block row r+1, with the sequence numbers of both rows and the swath's pivot floor. The floor is copied
there, once per window row, so a floor taken by the next swath never reaches the row (second review, case 1).
Window c can then be read once column c+1 of that last line has been written, which is about 8c + 23 cycles after
the line starts.

The older block row r is overwritten by the first line of block row r+2, one block column every 8 cycles, from about
512 cycles after the start of the last line when lines come back to back. Window c must therefore be read before
about 8c + 520 cycles. A steady pace of one window per s cycles meets every deadline if s <= 16. In a burst the
block reads a window every 12.6 cycles and sends one every 12.7 cycles or so at its ports. The solver's register
sets set that pace (Solver, below), whether the comparator takes a beat in every cycle or in one cycle of four. In
the workload run the last window of each row is read about 809 cycles after the start of the row's last line, 221
cycles before its column is overwritten, the smallest read margin of the run (run record Burst pace 1).

The deadline monitor in the combiner watches every bank write. For the window row in progress it keeps, for each
bank, the highest block column written there by any block row other than the one that the window row reads from
that bank. A column at or below that mark is overwritten. A window whose new column is overwritten in either bank
is dropped at the moment the combiner would read it, and so is every later window of its window row, because the
held vertical pair is then no longer valid. If the last line of the lower block row is abandoned, the windows not
yet read are dropped. If a new window row is announced while one is still in progress, the rest of the old one is
dropped. No window is ever built from overwritten data.

The combiner reads at the solver's pace: it starts a window only when the solver has a free register set (a credit),
so no window waits halfway through the combiner. Between bursts the combiner and solver are idle for about 7,000
cycles, and their clocks are gated off.

Solver
------

Per window the solver takes 24 FP32 values from the combiner, in this order: C11, C21, C22, C31, C32, C33 (values 0
to 5, with channels numbered 1 to 3 as in the interface document), B_ik at 6 + 3i + k (i, k from 0), mR0 to mR2 (15
to 17), mT0 to mT2 (18 to 20) and the flat offsets mTk - mRk (21 to 23). It runs the fixed sequence of the interface
document: 30 fused operations and 3 reciprocals.

A context owns one fused unit, WINDOWS register sets (one per window in flight) and a sequencer, and the contexts
share one reciprocal unit. A context asks for the reciprocal unit when one of its sets has a reciprocal ready, and
a round-robin grant among the contexts that ask comes back in the same cycle, so a granted reciprocal enters the
unit exactly as it would enter a unit of its own. Of the contexts that ask in a cycle, the first at or after the
turn is granted, and the turn then passes to the context after the one granted (from the last to context 0).
The unit is busy about a quarter of the cycles, since a window needs three reciprocals and the block takes a window
every 12.7 cycles or so in a burst. Each word of a register set has its own
clock gate, opened only when the word is loaded or written, so the flip-flops need no feedback multiplexer. The
fused unit's sum a + b*c + d*e is exact before its one rounding, so the program orders the factors and the two
products of each operation to keep the registers that each operand port reads from few (reciprocal results are
always read through port c, where they are forwarded from the unit). The run record "Context 1" gives the cells of
a context by function before and after these changes.

The pace is set by the chain of dependent operations, not by issue slots. The chain r1, l21, d2, r2, l32,
d3, r3, x3, x2, u, x1, o, o holds 3 reciprocals and 10 fused operations, so with fused latency L_F and reciprocal
latency L_R a window holds its register set for about 3 L_R + 10 L_F cycles plus loading and output. CONTEXTS
contexts with WINDOWS windows each give one window per (3 L_R + 10 L_F)/(CONTEXTS x WINDOWS) cycles, and the issue
slots bound it at 30/CONTEXTS. Both must be 12 or fewer. The units reach L_F = 5 and L_R = 6. A window alone takes 89
cycles from its load to its last beat, since each dependent step costs its latency plus one cycle. The solver's
unit bench measured these paces with windows arriving back to back:

.. list-table::
   :header-rows: 1

   * - CONTEXTS x WINDOWS
     - Cycles per window
     - Synthesized cells of the solver
   * - 2 x 3
     - 17.0
     - 53,211
   * - 3 x 3
     - 11.2
     - 81,279
   * - 4 x 2
     - 11.5
     - 90,013
   * - 4 x 3
     - 8.5
     - 108,082

Two contexts miss the sizing target of 12 cycles, and 3 x 3 is the smallest point that meets it, so the block uses
CONTEXTS = 3 and WINDOWS = 3. These paces and cell counts are those of the sizing run, with a reciprocal unit in every context.
With the shared unit of release 1.1 the solver's unit bench measures 11.11 cycles a window at 3 x 3 (11.22 before),
since the turns change which set waits, and a window alone still takes 89 cycles. That pace is the solver's alone,
with its sets loaded back to back. In the block the combiner takes a credit at a window's first read, and the window
then spends about 15 cycles in the combiner (the grant, eight beats through the lanes and the conversion stages)
before it loads its set, so each of the nine sets is held about 114 cycles a window (nine times 12.7), where the
unit bench holds it about 100. The register sets therefore set the pace of a burst at the block's ports, about
12.7 cycles a window, and not the comparator: one at its slowest allowed pace (one beat in four cycles, 12 cycles a
window) takes the windows at 12.8 cycles a window, as they come (run record Burst pace 1). The pace meets the
requirements' one window per 128 cycles and the read deadlines (16 cycles a window), with the margin given in
Window rows and deadlines.

Windows leave the solver in the order they entered, three beats each, into the coefficient FIFO. When the FIFO has
no room the solver waits, which uses the margin of the burst schedule.

Size by unit
------------

The statement of work estimated about 50,000 placed cells. Release 1.0 synthesized to 113,699 cells, of which the
three solver contexts held 74,704, because the pace needs three contexts (Solver, above) and each held its own
reciprocal unit and hold multiplexers on every register bit. Release 1.1 gates each register word instead, shares
one reciprocal unit among the contexts, orders the operand ports and gates the line accumulators (run record
"Context 1"), and synthesizes to 92,913 cells. The contexts now hold 51,603 of them, and the solver's queue and
result 6,600 with the shared reciprocal. The solver sizing run (run record "Solver size: CONTEXTS and WINDOWS from the
first synthesis") still sets the point: 3 x 3 is the smallest at which the solver alone keeps a pace of 12 cycles
or fewer (11.11 cycles a window in its unit bench; about 12.7 in a burst of the block, Solver). Without the solver the
block has 34,710 cells, and the window combiner and the product generator are the largest of its units.

The first table is the synthesized netlist of release 1.1 (route 6). Areas are the slow-corner Liberty areas that
synthesis reports, so the total is the synthesis total.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Pixel input
     - 747
     - 379
     - 139.5
   * - Product generator
     - 7,894
     - 1,381
     - 1,239.6
   * - Line accumulators
     - 3,398
     - 1,321
     - 585.9
   * - Block-sum bank logic
     - 4,173
     - 611
     - 552.3
   * - Block-sum SRAMs
     - 6
     - 0
     - 9,104.5
   * - Window combiner
     - 12,639
     - 2,974
     - 1,910.0
   * - Solver queue and result
     - 6,600
     - 646
     - 944.1
   * - Solver context 0
     - 17,183
     - 3,793
     - 2,635.3
   * - Solver context 1
     - 17,115
     - 3,793
     - 2,631.9
   * - Solver context 2
     - 17,305
     - 3,793
     - 2,643.3
   * - Coefficient output
     - 4,055
     - 2,364
     - 890.2
   * - Registers and crossings
     - 1,793
     - 458
     - 254.1
   * - Other logic
     - 5
     - 3
     - 1.0
   * - Total
     - 92,913
     - 21,516
     - 23,531.7


The second table is the final layout of route 6, counted from its DEF and netlist. The cells that the layout flow
adds have rows of their own: the clock tree (the trees' buffers, the SRAM clock buffers, the clock ECO's delay cells
and the test-enable buffer of the clock gates), the repair buffers for setup, slew and hold, and the port buffers.
The 574 buffers that the clock ECO puts on long scan links, and its hold cells, count in the unit of the flops they
serve. Fill, decap, tap and end-cap cells have no timing view, so their area is their LEF outline. The logic of the
units grows by 12% in area from synthesis to layout, most of it the scan swap (0.073 um2 on each of 21,516
flip-flops, 1,571 um2) and the repair's sizing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Flip-flops
     - Area (um2)
   * - Pixel input
     - 771
     - 379
     - 172.5
   * - Product generator
     - 7,879
     - 1,381
     - 1,340.8
   * - Line accumulators
     - 3,456
     - 1,321
     - 688.5
   * - Block-sum bank logic
     - 4,532
     - 611
     - 615.9
   * - Block-sum SRAMs
     - 6
     - 0
     - 9,104.5
   * - Window combiner
     - 12,368
     - 2,974
     - 2,127.9
   * - Solver queue and result
     - 6,539
     - 646
     - 991.4
   * - Solver context 0
     - 17,210
     - 3,793
     - 2,969.3
   * - Solver context 1
     - 17,151
     - 3,793
     - 2,961.6
   * - Solver context 2
     - 17,315
     - 3,793
     - 2,975.8
   * - Coefficient output
     - 4,192
     - 2,364
     - 1,072.9
   * - Registers and crossings
     - 1,819
     - 458
     - 290.8
   * - Other logic
     - 45
     - 3
     - 3.7
   * - Clock tree
     - 6,281
     - 0
     - 630.1
   * - Repair buffers
     - 12,145
     - 0
     - 892.1
   * - Port buffers
     - 383
     - 0
     - 33.0
   * - Total without taps and fill
     - 112,092
     - 21,516
     - 26,870.5
   * - Taps and end caps
     - 4,810
     - 0
     - 140.3
   * - Fill and decap
     - 136,178
     - 0
     - 15,186.5
   * - Total placed
     - 253,080
     - 21,516
     - 42,197.3

named by no rule, counted by connections: hold_ecoN (100)
named by no rule, counted by connections: remapN (836)
named by no rule, counted by connections: scan_link_buffer_N (574)

Synthesis flattens the hierarchy. Registers, clock gates and SRAMs keep their module path in their names (for
example u_solver.g_context[2].u_context.u_fused.add_sum[101]), but the other 71,126 cells of the netlist are
unnamed. An unnamed cell is counted in the unit of the registers, SRAMs and output ports that its outputs reach
through other unnamed cells and buffers, that is, the unit that captures its paths. Units register their outputs,
so the cut falls at the unit ports, and the logic in front of the SRAMs counts as bank logic. Where the paths of a
cell reach several units, the units of its sources decide, and the 247 cells that these leave open go to the unit
of most of their direct loads. For release 1.0 the unit areas found this way lay within 6% of those of a separate
synthesis that kept the unit boundaries (Sardana-GLM floorplan, Synthesized size). The map from names to units is ``scripts/units.py``, which
the placement picture uses too, and ``scripts/cell_table.py`` prints both tables. The Liberty files are the
flow's ``SLOW_LIB_FILES`` and the LEF files its ``SC_LEF`` and ``ADDITIONAL_LEFS``::

   python3 scripts/cell_table.py build/flow/synth/sardana_glm.v --lib SLOW_LIB_FILES
   python3 scripts/cell_table.py build/flow/final/sardana_glm.v --def build/flow/final/sardana_glm.def \
     --lib SLOW_LIB_FILES --lef SC_LEF ADDITIONAL_LEFS

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Name
     - Kind
     - Value
   * - pix_clk
     - clock port
     - 1.0 GHz in func, 100 MHz in shift. Setup uncertainty 30 ps, hold 8 ps.
   * - hclk
     - clock port
     - 400 MHz in func, 100 MHz in shift. Setup uncertainty 75 ps, hold 8 ps.
   * - pix_rst_n
     - reset port
     - Active low, synchronized by glm_reset_sync (two flip-flops and a hold stage), then a synchronous active-high
       reset. It asserts two edges after the pin falls and releases three edges after the pin rises.
   * - hresetn
     - reset port
     - Active low, used directly as the synchronous reset of the hclk side, since AHB releases it in step with hclk.
   * - func
     - mode
     - scan_en held at 0.
   * - shift
     - mode
     - scan_en held at 1, both clocks at 10 ns.

Configuration crosses from hclk to pix_clk, and the counters from pix_clk to hclk, each through a four-phase
request and acknowledge handshake with two-flop synchronizers, repeated continuously. The sending side loads its
transfer register only while its handshake is idle (request low and synchronized acknowledge low), and the
transfer register has no reset, so a reset of either domain alone never changes data that the other side may be
capturing (second review, case 3). After a reset of either side, both sides return to idle before the next
transfer. The pix_clk side of every crossing sits on an ungated clock branch.

Every register bank sits behind a glm_clock_gate whose test enable is scan_en. Each gate's functional enable comes
from its own group's pending work (input beats, a block row or burst in progress, windows in a context, words in the
FIFO), derived only from registers that are themselves reset, and the domain's reset is ORed into it, so that every
register sees clock edges during reset. The gates of the big groups are placed near the clock root, so that once a
swath's work is done and pix_valid is low, nearly the whole pix_clk tree stops.

Scan is full scan with synchronous resets. Chains are kept per clock domain with no lockup latches: chains 0 to 14
on pix_clk, balanced within 5% of each other, and chain 15 holding the hclk flip-flops.

The SRAM clock pins are taken from an earlier level of the tree than their address and write-data registers, so
that the macros' 50 ps hold is met without a buffer on each of their inputs. The read path (218 ps clock to output,
derated 10%) has room for the late capture.

Unit interfaces
---------------

Every unit on pix_clk has the ports clk (ungated pix_clk), rst (synchronous, active high) and test_enable
(scan_en), and gates its own register banks. All signals below are active high, registered at their source unless
stated, and a pulse lasts one cycle.

Pixel input to product generator (beat stream, two cycles after the pins): beat_valid, beat_data[119:0],
beat_first (first beat of a block column), beat_last (eighth beat), beat_column[5:0], beat_line[3:0] (line within
its block row) and beat_row[3:0] (block-row sequence number). Only beats of lines of an open, enabled swath that is
not abandoned appear here.

Pixel input events: row_abandon (pulse, with abandon_row[3:0]) when a block row in progress is abandoned or cut off
by its swath's end; window_row_start (pulse, with window_upper_row[3:0], window_lower_row[3:0] and
window_floor[31:0]) at the first beat of line 15 of a block row whose predecessor in the same swath is complete,
issued in the cycle that this beat appears on the beat stream; and the counter pulses marker_error,
swath_done and lines_discarded (pulse with a count, lines_discarded_count[4:0]). The input valid register is reset,
so beats seen while rst is high are ignored.

Product generator to line accumulators (two cycles later): term_valid, term_first, term_last, term_column[5:0],
term_line[3:0], term_row[3:0], term_products (15 x 21 bits, field f at [21f+20:21f]) and term_channels (6 x 11
bits, field 15 + j at [11j+10:11j]).

Line accumulators to banks: sum_valid (pulse, the cycle after the last beat's term), sum_column[5:0],
sum_line[3:0], sum_row[3:0], sum_products (15 x 24 bits) and sum_channels (6 x 14 bits), held until the next
sum_valid.

Banks to combiner: write_done (pulse in the cycle the write is presented to the SRAMs), write_bank, write_column[5:0],
write_row[3:0], write_line[3:0]. Combiner read: read_request with read_column[5:0], answered by read_grant in the
same cycle (combinational from the request and the bank's schedule). In the next cycle read_data_bank0[587:0] and
read_data_bank1[587:0] hold the 21 fields of each bank, straight from the SRAM outputs (not registered).

Combiner to solver: window_valid (pulse), window_values (24 x 32 bits, value v at [32v+31:32v]), window_column[5:0],
window_floor[31:0]. The combiner keeps a credit count, initially CONTEXTS x WINDOWS, takes one at the first read of a
window and gets one back on each set_free pulse from the solver. The combiner also gives window_dropped (pulse, with
dropped_count[5:0]) for the counters.

Solver to coefficient output: result_valid, result_ready, result_data[127:0], result_channel[1:0],
result_window[5:0], result_last, result_flat, a beat moving when both are high.

Coefficient output: the coef_* ports, and the counter pulses window_done and flat_done when a channel 2 beat is
taken.

Registers: glm_ahb_regs has both clocks. On the pix_clk side it gives cfg_enable and cfg_floor[31:0] (the
configuration in force, held between copies) and takes the counter pulses and busy. On the hclk side each
IRQ_STATUS bit is set when a counter copy holds a new value of its counter: the copy being loaded is compared with
the one it replaces, in the cycle that it is loaded, except for the first copy after hresetn.

Changes in release 1.2
----------------------

Release 1.2 adds IRQ_STATUS and IRQ_ENABLE bit 4, FLAT, which follows the FLAT_WINDOWS counter as bits 0 to 3
follow theirs (Sardana-GLM interface, Registers). The bit comes from the same copy compare on counter bits 95:80,
so it needs two registers (the status and the enable bit), a 16-bit compare, and one more term in irq and in the
read data of both registers. Nothing on pix_clk changes.

The change was made after hand-off as a functional ECO on release 1.1's routed design, so release 1.1's RTL,
scripts and database stayed as they were and rebuilt release 1.1 exactly. The RTL and test changes were patches in
eco/flat_irq/ that make applied to a copy under the build folder. The patched copy was synthesized with release
1.1's synthesis script, which gave the reference netlist of release 1.2. The ECO then compared that netlist with
release 1.1's final netlist by simulating both from the same random register, SRAM and port values, and took the
new netlist's cones of the endpoints that differ (hrdata[4] and irq) or are new (the two flops) into the routed
database, down to registers, ports and nets that the routed design already had. New cells went on free sites with
every start cell locked, the new flops joined the hclk scan chain (chain 15, now 203 flops) and an existing hclk
leaf, the gates left without loads were removed, and only the new and rewired nets were routed again. The run
record "ECO flat interrupt 1" gives the cones, the cells and nets changed and the paths through the new logic.

The ECO stage, its patches and its sign-off configuration are in release 1.2's commit (03d0b9d), which rebuilds
release 1.1 and then the ECO. They left the head build with release 1.3, whose RTL and testbenches carry the
interrupt themselves (see Changes in release 1.3).

Changes in release 1.3
----------------------

Release 1.3 is a base-layer derivative of release 1.2. It has the same function, ports and register map, and two
additions that let a later fix or revision be made in metal alone: a version byte set by metal, and spare cell
groups. ID reads 0x474C4D01, as in every earlier release.

.. list-table::
   :header-rows: 1

   * - Release
     - Built from
     - ID
   * - 1.0
     - commit a60fd09
     - 0x474C4D01
   * - 1.1
     - commit d08ff1e
     - 0x474C4D01
   * - 1.2
     - commit 03d0b9d (release 1.1 and the ECO)
     - 0x474C4D01
   * - 1.3
     - the RTL alone
     - 0x474C4D01

In releases 1.0 to 1.2 the whole ID word is a constant, which synthesis folds into the read multiplexer, so only
new base layers can change it. In release 1.3, ID[7:0] comes from eight tie pairs, one for each bit
(glm_version_pair, instantiated as u_ahb_regs.g_version[N].u_pair for N = 0 to 7). A pair is a tie-high cell
(u_tie_high, TIEHIx1_ASAP7_75t_R, output H) and a tie-low cell (u_tie_low, TIELOx1_ASAP7_75t_R, output L). The
read multiplexer takes the bit's net, which is on H for a 1 and on L for a 0, and the other output has no load.
The byte is 0x01, so bit 0's net is on its tie-high and bits 1 to 7 are on their tie-lows. Both cells of a pair
are kept through synthesis, carry dont_touch in the flow and are placed side by side and locked in the placement
stage. A bit therefore changes when its net moves to the other cell of its pair, which takes wires and vias only.
The run record "Version trial 1" sets the byte to 0x02 on a copy of a final layout in this way. The simulator's
runs of the RTL get models of the two tie cells (tb/models).

The spare groups are inserted by a placement step after the first global placement and the scan stitch, then
legalized and locked. There are at most 64 groups, each of 15 RVT cells: two INVx2, two NAND2x1, two NOR2x1, an
AOI22x1, an OAI22x1, an XOR2x1, a BUFx2, two SDFHx1, an ICGx2 and a tie-high and a tie-low cell. Every spare
input is tied to the group's own tie cells, the spare flops' clock pins included, and no output other than the tie
cells' is connected. The spare flops are on no scan chain. The floorplan document derives the groups' contents, places and budget
(Sardana-GLM floorplan, Spare groups), and the integration notes say how a fix uses them (Sardana-GLM integration
notes, Metal-only changes). ``make spare-check`` holds the final layout to the placement step's record.

Release 1.2's interrupt change is now part of the RTL and the testbenches. glm_ahb_regs carries IRQ_STATUS and
IRQ_ENABLE bit 4, and the top-level and register unit benches test it, so the head builds from the RTL alone and
CI no longer applies patches. Releases 1.1 and 1.2 rebuild from their own commits, d08ff1e and 03d0b9d. Because
release 1.3's netlist is synthesized anew, its cells are placed and routed anew. Its outline and SRAM places are
release 1.1's, and its pins are placed from a table of release 1.1's pin placement, so they equal those of
releases 1.1 and 1.2.

Changes in release 1.4
----------------------

Release 1.4 adds one interrupt, IRQ_STATUS and IRQ_ENABLE bit 5 CONFIG_DONE, which is set when
STATUS.CONFIG_PENDING falls (Sardana-GLM interface, Configuration done). Firmware no longer has to poll
CONFIG_PENDING after each write of CTRL or PIVOT_FLOOR and after each pix_clk reset. ID reads 0x474C4D02. Nothing
else changes in the register map, ports, streams, pace or resets.

Release 1.4 is a change of metal alone on release 1.3's final layout, whose base layers it keeps. The RTL and test
changes were patches that the build applied to a copy, and an ECO stage worked on release 1.3's final database,
which ``make`` rebuilt and held to the digest of signoff-9's final DEF before it started. Release 1.4 rebuilds from
its own commit (d7f3235); from release 1.5 the patches are part of the sources. It connects 14 spare gates and 3 spare flops of groups g001, g037 and g038 into the register block as the
table eco/config_done/mapping.tsv gives, moves version bits 0 and 1 to the other cell of their pairs and routes the
touched nets again. No cell is added, removed, resized or moved, the fill included.

The three new registers are config_pending_last (CONFIG_PENDING one hclk edge before), irq_status[5] and
irq_enable[5]. They are clocked from the nearest hclk leaves, reset through logic on D as the register block's
other flops are, and stitched into scan chain 15, which grows from 203 to 206 flip-flops.

Changes in release 1.5
----------------------

Release 1.5 has release 1.4's function, register map and ID (0x474C4D02) on new base layers. It takes back the
power that release 1.3's placement cost, with the same outline, pins, pin order, spare groups and version pairs.
The function is release 1.4's RTL, now in the sources. The layout changes are in the flow (Sardana-GLM floorplan,
Clock tree and Repair plan):

- The clock tree is built of BUFx8 and BUFx12 alone, which takes two to three levels out of it.
- The clock gates that stand at the root are timed early from placement on, so that their enables, which carry the
  synchronous reset, are placed and repaired for the clock that they get.
- Each repair step works on the failing paths alone, to one setup margin of 20 ps.
- Cells on paths that meet move one Vt slower after the clock ECO.
- The clock ECO brings the early leaves up to the median leaf, or 16 ps before the latest, in place of the latest.

.. list-table::
   :header-rows: 1

   * - Target of release 1.5
     - Release 1.4
     - Release 1.5
   * - Power at TT on the workload (sign-off's power_mw, a goal)
     - 43.53 mW
     - at most 42.77 mW
   * - Standard-cell leakage at TT (sign-off's leakage less the SRAMs' 0.773 mW, a goal)
     - 0.32 mW
     - at most 0.26 mW
   * - SLVT share of the routed cells
     - 16.7%
     - at most 12.5%
   * - pix_clk insertion at SS, latest register; skew; SRAM leads
     - 447.3 ps
     - at most 390 ps; within 30 ps; 60 +- 20 ps
   * - pix_clk setup WNS at SS, func
     - +60.0 ps
     - at least +25 ps
   * - Cell area
     - 18,404 um2
     - not above

Every other limit and figure of release 1.4 holds.

Verification
------------

The reference model (tb/glm_model_pkg.sv) is untimed SystemVerilog written from the interface document. It computes
the expected windows of a swath from its pixels, with the fused operation in exact arithmetic. The self-checking
top-level testbench is written from the interface document, not from the RTL, and checks every delivered window
bit for bit against the model, every dropped window against the counters, and the rules on order and drops. Its
workload run streams one 64-line swath with lines back to back and coef_ready at the slowest allowed pattern, and
prints FIGURE window_cycles X, where X is the run's input cycles per line divided by four, only when every window
matched and none was dropped. That figure is the goal bench_window_cycles <= 128. The same run prints FIGURE
read_slack_cycles, the smallest margin between a combiner read and the overwrite of the same SRAM entry.

The order in which the contexts get the shared reciprocal moves beats by a few cycles at the ports and changes no
value, so the top-level bench does not judge it. The solver's unit bench keeps its own round-robin turn from the
contexts' requests and checks the grant in every cycle. At its default seed 230 cycles have two or more contexts
asking, and in 112 of them the context granted last asks again, where the rule decides against it. A run with no
such cycle fails (run record Bench mutants 4).

The workload run is also the acceptance run of the statement of work. ``make acceptance`` runs it on the RTL and on
the final netlist, and passes only when both print that figure.

The flat run ends with two directed swaths. In each, d1, d2 and d3 in turn lie one FP32 step below the floor in one
window, at the floor in another and one step above it in a third, while the other two pivots of each window lie far
above. The pixels are built so that the reference covariances are exactly zero, so the pivots follow from the pixel
values alone and not from the seed. The two floors have complementary mantissas, so every mantissa bit of the floor
is set in one swath and clear in the other. The regs run reads SWATHS in every hclk cycle after hresetn and checks
the edge at which the first counter copy is loaded, as the interface document gives it.

One check reaches into the RTL and is left out of the sign-off command's runs, which do not define
GLM_WATCH_GATED_CLOCKS. With it defined (``make bench-x`` and the RTL run of ``make acceptance``, both in the
four-state simulator), the bench counts the edges of each solver context's gated clock while no context holds a
window, in the idle run and between the workload's bursts, and fails on any edge.
