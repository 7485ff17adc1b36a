Sardana-GLM interface
=====================

Sardana-GLM fits, for every 32x32 window of a swath, the affine map from the three reference detector channels to
each of the three test channels. This document gives everything that is seen at the block's ports and registers.
A testbench written from it alone must be able to predict every coefficient beat, every counter and every
interrupt. Where two requests can meet on one register or resource, the outcome is given, or the text says that
the order is free.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Meaning
   * - pix_clk
     - in
     - 
     - Pixel clock, 1.0 GHz in operation, 100 MHz in scan shift.
   * - pix_rst_n
     - in
     - async
     - Reset of the pix_clk side, active low. Synchronized inside, so it may change at any time. Hold it low for at
       least four pix_clk rising edges.
   * - pix_valid
     - in
     - pix_clk
     - A beat is present. The sensor never stalls, so there is no ready.
   * - pix_data[119:0]
     - in
     - pix_clk
     - Two pixels of each of six channels (see below).
   * - pix_line_start
     - in
     - pix_clk
     - With pix_valid, the beat is the first of a line.
   * - pix_swath_start
     - in
     - pix_clk
     - With pix_valid and pix_line_start, the line is the first of a swath.
   * - pix_swath_end
     - in
     - pix_clk
     - With pix_valid, the beat is the last beat of the last line of a swath.
   * - coef_valid
     - out
     - pix_clk
     - A coefficient beat is offered.
   * - coef_ready
     - in
     - pix_clk
     - The comparator takes the beat. A beat moves in a cycle where both are high.
   * - coef_data[127:0]
     - out
     - pix_clk
     - Three gains and an offset for one test channel, FP32 each.
   * - coef_channel[1:0]
     - out
     - pix_clk
     - Test channel of the beat (0, 1 or 2). The beats of a window come in channel order.
   * - coef_window[5:0]
     - out
     - pix_clk
     - Window column (0 to 62) within its window row.
   * - coef_last
     - out
     - pix_clk
     - The beat is channel 2 of window 62, the last beat of a window row.
   * - coef_flat
     - out
     - pix_clk
     - The window was flat (see Flat windows). Equal on the three beats of a window.
   * - hclk
     - in
     - 
     - AHB clock, 400 MHz, asynchronous to pix_clk.
   * - hresetn
     - in
     - hclk
     - Reset of the hclk side, active low, synchronous to hclk. Hold it low for at least one hclk rising edge.
   * - hsel, haddr[11:0], htrans[1:0], hwrite, hsize[2:0], hburst[2:0], hprot[3:0], hwdata[31:0], hready
     - in
     - hclk
     - AHB-Lite subordinate inputs. hburst and hprot are not used.
   * - hrdata[31:0], hreadyout, hresp
     - out
     - hclk
     - AHB-Lite subordinate outputs.
   * - irq
     - out
     - hclk
     - Interrupt, active high, level.
   * - scan_en
     - in
     - 
     - Scan shift enable. Held low in operation.
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     - 
     - Scan chains 0 to 14 on pix_clk, chain 15 on hclk. scan_out is low in the RTL until the chains are
       stitched.

Pixel stream
------------

Each beat carries two horizontally adjacent pixels of six channels, 10-bit unsigned each. The channel fields are
20 bits wide, from bit 0 up: R0, R1, R2, T0, T1, T2. In each field the earlier pixel is in the low 10 bits. R0 to
R2 are the reference channels and T0 to T2 the test channels.

A line is 1,024 pixels, so exactly 512 beats. A swath is a sequence of lines. Beats may come with any gap,
pix_valid being low in between, and lines may follow each other with no gap. The markers count only in a cycle
where pix_valid is high.

Lines are grouped into block rows of 16 lines from the start of the swath, and the pixels of a line into 64 block
columns of 16 pixels (8 beats). A block is 16x16 pixels. Window row r of a swath covers block rows r and r+1, and
window c of that row covers block columns c and c+1, so a window is 32x32 pixels, and windows step 16 pixels in
both directions. A swath of L lines has floor(L/16) complete block rows and max(0, floor(L/16) - 1) window rows of
63 windows. A 64-line swath gives 3 window rows, 189 windows.

Marker rules
~~~~~~~~~~~~

The block keeps a swath state (open or not), a line state (open with a beat count, or not) and the line count of
the swath. A swath is open from its first beat until it ends or is abandoned. For each beat:

1. A beat with pix_swath_start high and pix_line_start low is a marker error, and is otherwise taken as if
   pix_swath_start were low.
2. A beat with pix_line_start high while a line is open (fewer than 512 beats seen) ends that line short. That is a
   marker error, and the swath is abandoned.
3. A beat with pix_line_start and pix_swath_start high opens a new swath with this line as its line 0. A swath still
   open at that point, whose last line was complete, ends there exactly as at pix_swath_end (no error). The new
   swath takes the configuration in force (CTRL.ENABLE and PIVOT_FLOOR, see Configuration timing). With ENABLE low
   the swath is ignored: all of its lines are discarded.
4. A beat with pix_line_start high and pix_swath_start low opens the next line of the open swath. With no swath
   open, or the swath abandoned or ignored, the line is discarded.
5. A beat without pix_line_start while a line is open is the next beat of the line. The 512th beat closes the line.
6. A beat without pix_line_start and no line open (after the 512th beat of a line, or with no line seen since
   reset) is dropped. The first such beat after a line closes, or after reset, counts one marker error.
7. pix_swath_end on the 512th beat of a line of an open swath ends the swath after that line. On any other beat it
   is a marker error and is otherwise ignored.

When a swath ends, the lines of its last block row, if that row is incomplete, are discarded. When a swath is
abandoned, the lines of its block row in progress, including the short line, and every later line until the next
pix_swath_start are discarded. LINES_DISCARDED counts every discarded line once: a line that rule 3 or 4
discards at its pix_line_start beat, and the lines of a block row that an abandon or a swath's end discards at the
beat that abandons or ends the swath (the short line's pix_line_start, the pix_swath_end beat, or the next swath's
first beat). MARKER_ERRORS counts every error above once. A beat that breaks several rules counts one error for
each. SWATHS counts swaths that ended (not abandoned or ignored ones).

Window results
--------------

For a window, let S_x be the sum of channel x over its 1,024 pixels, and S_xy the sum of the products x*y, all
exact integers. The block forms the centered covariances with N = 1,024, exactly in integer arithmetic, and
converts each to FP32 with round to nearest, ties to even:

- C_ij = N*S_RiRj - S_Ri*S_Rj for reference channels i, j,
- B_ik = N*S_RiTk - S_Ri*S_Tk for reference channel i and test channel k,
- mR_i = S_Ri/N and mT_k = S_Tk/N, which are exact in FP32.

The solver then runs the fixed sequence below, in which reference channels 1, 2 and 3 are R0, R1 and R2, and
C21 means C_10 (R1 against R0), and so on. B1k, B2k and B3k are B_0k, B_1k and B_2k. Every step is one operation
of the fused form F(a, b, c, d, e) = a + b*c + d*e with a single rounding, or a reciprocal R(x) = 1/x, both defined
in FP32 arithmetic below. A difference such as C22 - l21*C21 is F(C22, -l21, C21, 0, 0), and a product such as
C21*r1 is F(0, C21, r1, 0, 0), with +0 as the zero operand.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Operations, in this order
   * - Factorization
     - r1 = R(d1) with d1 = C11; l21 = C21*r1; l31 = C31*r1; d2 = C22 - l21*C21; r2 = R(d2);
       e32 = C32 - l21*C31; l32 = e32*r2; d3 = C33 - l31*C31 - l32*e32; r3 = R(d3)
   * - Each test channel k
     - y2 = B2k - l21*B1k; y3 = B3k - l31*B1k - l32*y2; x3 = y3*r3; x2 = y2*r2 - l32*x3; u = B1k*r1 - l21*x2;
       x1 = u - l31*x3; o = mTk - x1*mR1 - x2*mR2; o = o - x3*mR3

A step with two products is a single fused operation, for example d3 = F(C33, -l31, C31, -l32, e32). Negating an
operand flips its sign bit only, and is exact.

The window is flat when any of d1, d2 or d3 is not a positive normal number (sign set, exponent field 0 or 255),
or is below the pivot floor that was in force for the window row (PIVOT_FLOOR read as an FP32 number; a NaN floor
makes no window flat by itself). A flat window gives, for each test channel k, gain 1.0 on reference channel k,
gain +0 on the other two, and offset mTk - mRk, which is exact. Otherwise channel k's beat carries x1, x2, x3 and
o as computed.

FP32 arithmetic
~~~~~~~~~~~~~~~

- An operand whose exponent field is 0 is a zero of its sign. Subnormal numbers are never produced or used.
- F: the terms a, b*c and d*e are exact. If an operand is a NaN, a product is infinity times zero, or the terms
  hold infinities of opposite signs, the result is the quiet NaN 0x7FC00000. Otherwise an infinite term gives that
  infinity. Otherwise, if the exact sum S is zero, the result is -0 when all three terms are zeros of negative sign
  (the sign of a product is the XOR of its operands' signs) and +0 otherwise. Otherwise S is rounded once to 24
  significant bits, to nearest with ties to even, with an unbounded exponent. A rounded magnitude of 2^128 or more
  gives an infinity of S's sign, and one below 2^-126 a zero of S's sign.
- R: +-0 gives +-infinity, +-infinity gives +-0, a NaN gives 0x7FC00000. Otherwise 1/x is rounded once to 24
  significant bits, to nearest with ties to even, and a magnitude below 2^-126 gives a zero of x's sign.
- The conversion of an integer covariance (up to 41 bits, signed) to FP32 rounds to nearest, ties to even. Zero
  converts to +0.

Coefficient stream
------------------

Each window gives three beats, channels 0, 1 and 2 in that order, which may be separated by cycles with coef_valid
low. A beat's coef_data holds, from bit 0 up, the gain on R0 (x1), the gain on R1 (x2), the gain on R2 (x3) and the
offset o, each an FP32 word. Once coef_valid is high, it and the beat stay unchanged until coef_ready is high.

Windows leave in order: by window row in the order the rows complete, and within a row by increasing coef_window.
A window that is dropped (see below) leaves no beat, and a later window of the same row is never delivered after
a dropped one.

Burst contract
~~~~~~~~~~~~~~

The two block-sum banks hold exactly two block rows, so the windows of a window row must be read while the next
block row overwrites the older one. The row's 63 windows therefore leave in a burst of about 800 cycles that starts
with the last line of the row's lower block row, and nothing leaves for about 7,000 cycles after that. The
comparator must take that burst. While coef_valid is high, coef_ready must be high in at least one cycle of every
four consecutive cycles. A comparator that meets this gets every window of a swath, whatever the gaps between
beats and lines. A gap delays the line that overwrites the older block row at least as much as it delays the reads,
so lines at the full rate (512 cycles a line, with no gap between lines) are the tightest case. The workload run
measured that case, and the specification states it with its margin.

A comparator that is slower, or that holds coef_ready low for longer, makes the solver wait, and once a window's
block sums have been overwritten before the window was read, that window and the rest of its window row are
dropped. Each dropped window counts once in WINDOWS_DROPPED and sets IRQ_STATUS.DROP. No window is ever built from
overwritten block sums, and no beat is ever lost once offered.

Registers
---------

The registers sit on the AHB-Lite port on hclk. Every transfer has zero wait states except an error response. Only
word transfers (hsize = 2) are supported; any other hsize gives a two-cycle ERROR response and the transfer has no
effect. Addresses are taken modulo 4 (haddr[1:0] is ignored). Reads of unlisted addresses return 0 and writes to
them or to read-only registers are ignored, both with an OKAY response. hburst and hprot are ignored, and a BUSY or
IDLE transfer gets a zero-wait OKAY.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 14 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x474C4D02
     - Bits 31:8 0x474C4D, the block's name ("GLM" in ASCII). Bits 7:0 the version byte, set by metal (see
       Identification).
   * - 0x004
     - CTRL
     - RW
     - 0x00000000
     - Bit 0 ENABLE: swaths that start while it is in force are processed. Other bits read 0.
   * - 0x008
     - PIVOT_FLOOR
     - RW
     - 0x3F800000
     - FP32 pivot floor (1.0 at reset).
   * - 0x00C
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - Bits 5:0 enable the bits of IRQ_STATUS with the same numbers onto irq. Other bits read 0.
   * - 0x010
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - Bit 0 SWATH_DONE, bit 1 DROP, bit 2 MARKER_ERROR, bit 3 LINE_DISCARD, bit 4 FLAT. A bit is set when the
       counter of the same name (SWATHS, WINDOWS_DROPPED, MARKER_ERRORS, LINES_DISCARDED, FLAT_WINDOWS) is seen
       to change. Bit 5 CONFIG_DONE is set when STATUS.CONFIG_PENDING falls (see Configuration done). Writing 1
       clears a bit and writing 0 leaves it. A set and a clear in the same hclk cycle leave the bit set. Other
       bits read 0.
   * - 0x014
     - STATUS
     - RO
     - 0x00000000
     - Bit 0 BUSY: the pix_clk side has a swath open, windows in flight or beats to send. Bit 1 CONFIG_PENDING:
       a written configuration has not yet reached the pix_clk side.
   * - 0x020
     - SWATHS
     - RO
     - 0
     - Swaths ended, bits 15:0, wrapping.
   * - 0x024
     - LINES_DISCARDED
     - RO
     - 0
     - Lines discarded, bits 15:0, wrapping.
   * - 0x028
     - MARKER_ERRORS
     - RO
     - 0
     - Marker errors, bits 15:0, wrapping.
   * - 0x02C
     - WINDOWS_DONE
     - RO
     - 0
     - Windows whose channel 2 beat has been taken, bits 15:0, wrapping.
   * - 0x030
     - WINDOWS_DROPPED
     - RO
     - 0
     - Windows dropped, bits 15:0, wrapping.
   * - 0x034
     - FLAT_WINDOWS
     - RO
     - 0
     - Flat windows whose channel 2 beat has been taken, bits 15:0, wrapping.

A read that follows a write to the same register, in the next transfer, returns the written value.

The counters live on the pix_clk side and are copied to the hclk side continuously. An event shows in its counter,
and in IRQ_STATUS, within 200 ns. The copies are always a coherent set taken at one pix_clk cycle. The first copy
that arrives after hresetn rises loads the counters without setting any IRQ_STATUS bit. With pix_clk at 1.0 GHz
and pix_rst_n high, it is loaded at the ninth hclk rising edge at which hresetn is high, so a read whose data
phase follows that edge returns it and every earlier read returns 0. The reset link releases the counter crossing
at the sixth of these edges, and the request then takes three more through its synchronizer and the capture.

Identification
~~~~~~~~~~~~~~

ID never changes while the block runs, and no reset affects it. Bits 31:8 name the block. Bits 7:0 are the
version byte, which the metal layers set, so a revision that changes metal alone can give a new byte without new
base layers. The byte by release:

.. list-table::
   :header-rows: 1

   * - Release
     - ID[7:0]
     - ID
   * - 1.0
     - 0x01
     - 0x474C4D01
   * - 1.1
     - 0x01
     - 0x474C4D01
   * - 1.2
     - 0x01
     - 0x474C4D01
   * - 1.3
     - 0x01
     - 0x474C4D01
   * - 1.4
     - 0x02
     - 0x474C4D02

In releases 1.0 to 1.2 the byte is a constant in the logic, and only new base layers could change it. From
release 1.3 on, a metal-only revision sets a byte of its own, so software tells such a revision by ID[7:0].
Release 1.4 is the first such revision: it has release 1.3's base layers and differs in metal alone.

Interrupts
~~~~~~~~~~

Bits 0 to 4 of IRQ_STATUS each follow one counter, as the register table lists. WINDOWS_DONE has no bit, and bit 5
follows the configuration (see Configuration done). A bit is set at
the hclk rising edge that loads a counter copy in which its counter differs from the copy before, so a read of
IRQ_STATUS shows the bit from the same edge at which a read of the counter shows the new count. The bit then stays
set, whatever the counter does meanwhile, until software writes 1 to it or hresetn clears it. When a counter
changes in the same hclk cycle as a write of 1 to its bit, the set wins and the bit stays set. For example, while
software writes 0x10 to IRQ_STATUS in every hclk cycle during a burst of flat windows, each copy in which
FLAT_WINDOWS changed still sets FLAT for one cycle.

irq is the OR of IRQ_STATUS AND IRQ_ENABLE, registered at every hclk rising edge. It follows a change of either
register one edge later, which is within two hclk cycles of the data phase of the write that made the change. A
bit that is set for a single cycle, as in the example above, gives a single cycle of irq when it is enabled.

A pix_clk reset takes the counters to zero (see Resets), and the first copy after it arrives within 200 ns after
pix_rst_n rises. That copy sets the bit of every counter whose count it changes. FLAT_WINDOWS is always zero in it,
because no window can be completed so soon after the reset, so a pix_clk reset after flat windows sets FLAT. It sets
SWATH_DONE as well if a swath had ended, and a counter that was already zero sets nothing. Until that copy arrives,
the counters read their last copied values and the reset has set no bit, and this holds for every transfer in the
first hclk cycle after pix_rst_n rises.

hresetn clears IRQ_ENABLE and IRQ_STATUS and holds irq low. A transfer in the first hclk cycle after hresetn rises
reads these reset values, and a write there takes effect. The first counter copy after hresetn sets no bit, even
where its counts differ from the zeros that the reset left in the copies, and later copies set bits as usual.

Bit 4 of IRQ_ENABLE and IRQ_STATUS stands from release 1.2, and releases 1.3 and 1.4 keep it. In releases 1.0 and
1.1 it reads 0, writes to it are ignored and flat windows raise no interrupt. ID reads the same in releases 1.0 to
1.3, so software that must tell release 1.0 or 1.1 from a later one writes 1 to IRQ_ENABLE bit 4 and reads it back.
From release 1.3 on, a metal-only revision is told by the version byte (see Identification).

Configuration done
~~~~~~~~~~~~~~~~~~

Bit 5 of IRQ_STATUS, CONFIG_DONE, stands from release 1.4 (ID 0x474C4D02). In releases 1.0 to 1.3 bit 5 of
IRQ_ENABLE and IRQ_STATUS reads 0 and writes to it are ignored, and software polls STATUS.CONFIG_PENDING instead.

CONFIG_DONE is defined by the fall of STATUS.CONFIG_PENDING alone. STATUS.CONFIG_PENDING falls at the hclk rising
edge at which the hclk side learns that the pix_clk side has taken the last written pair, and CONFIG_DONE is set at
the next hclk rising edge. So a read whose data phase follows the edge at which CONFIG_PENDING fell returns
CONFIG_PENDING low and CONFIG_DONE not yet set, and every read one cycle later returns CONFIG_DONE set. From then on
the bit behaves as bits 0 to 4: it stays set until software writes 1 to it or hresetn clears it, a set and a clear
in the same hclk cycle leave it set, and with IRQ_ENABLE bit 5 set it raises irq one hclk edge after it is set.
Where two requests meet, the outcome is:

* A write of CTRL or of PIVOT_FLOOR raises CONFIG_PENDING at the end of its data phase, and CONFIG_DONE is set once
  the pix_clk side has taken that pair and its acknowledge has come back through the hclk side's synchronizer. The
  pair is in force on the pix_clk side before CONFIG_DONE is set. A write of the same value counts as a write. With
  no pix_clk reset, CONFIG_PENDING falls within 100 ns of the data phase of the last write.
* A write of 1 to IRQ_STATUS bit 5 in the cycle in which CONFIG_DONE is set leaves it set. A write of 1 later clears
  it.
* A write of CTRL or PIVOT_FLOOR while a copy is in flight keeps CONFIG_PENDING high until the copy that holds the
  later write has been taken. CONFIG_PENDING does not fall in between, so CONFIG_DONE is set once, for both writes.
  A write in the very cycle in which the earlier copy completes also keeps it high.
* A pix_clk reset puts the reset pair back in force on the pix_clk side. If the written pair differs from the reset
  pair (ENABLE set, or PIVOT_FLOOR not 0x3F800000), CONFIG_PENDING rises once the reset reaches the hclk side and
  falls when the written pair has been copied again, which sets CONFIG_DONE again. If the written pair is the reset
  pair and nothing was pending, the reset raises CONFIG_PENDING for no cycle and sets nothing. A copy in flight when
  the pix_clk reset comes stays pending until the copy after the reset has been taken.
* A pix_clk reset that lands inside a copy's acknowledge, after the pix_clk side has taken the copy but before the
  hclk side has seen it done, lets CONFIG_PENDING fall and CONFIG_DONE be set while the reset pair is already in
  force there. CONFIG_PENDING then rises again when the reset reaches the hclk side, and falls, setting
  CONFIG_DONE once more, when the written pair has been copied again. The reset reaches it through the reset link's
  two-flop synchronizer and the pending register: for a reset that acted on the pix_clk side by the hclk edge that
  set CONFIG_DONE, CONFIG_PENDING is high after the third hclk rising edge after that edge at the latest (the
  second where the synchronizer's first stage resolves at once). Firmware that handles CONFIG_DONE therefore clears
  it and then re-reads STATUS.CONFIG_PENDING in a data phase three or more hclk cycles after that of the IRQ_STATUS
  read that saw CONFIG_DONE, one cycle more than the read, the clear and the re-read take back to back: if it reads
  1, the pair is not yet in force and a later CONFIG_DONE follows.
* hresetn clears IRQ_ENABLE, IRQ_STATUS and CONFIG_PENDING, so it sets nothing, and the reset pair that it puts in
  CTRL and PIVOT_FLOOR is copied without raising CONFIG_PENDING (as in release 1.3). A write of CTRL or PIVOT_FLOOR
  in the first hclk cycle after hresetn rises takes effect and sets CONFIG_DONE once it has been copied. With
  pix_rst_n high, the copy is taken within 100 ns after hresetn rises.
* A transfer in the first hclk cycle after pix_rst_n rises is served normally; a write of CTRL or PIVOT_FLOOR there
  is taken as in any other cycle.

irq is the OR of IRQ_STATUS AND IRQ_ENABLE over bits 0 to 5, so CONFIG_DONE raises it as the other bits do.

Configuration timing
~~~~~~~~~~~~~~~~~~~~

CTRL and PIVOT_FLOOR are written on hclk and copied to the pix_clk side continuously, as one coherent pair. A swath
takes the pair in force at its pix_swath_start beat and keeps it for its whole length, even if the registers
change. A swath that starts 100 ns or more after the data phase of a write uses the written value. One that starts
earlier uses either the old or the new value (the order is free). Each window row uses the floor of the swath that
wrote its block rows, even when its burst runs on after the next swath has started.

Resets
------

pix_rst_n and hresetn are independent, and each may be asserted alone at any time.

pix_rst_n low resets the whole pix_clk side: the swath and line state, the block-row bank order, the windows in
flight, the coefficient FIFO and the counters. coef_valid falls at the third pix_clk rising edge at which
pix_rst_n is seen low, and stays low until windows are produced again. A beat that coef_ready takes at that edge
has moved. A beat offered on coef_data before that and not taken is withdrawn, so the comparator must discard a
partial window on pix_clk reset. Beats at the first three pix_clk rising
edges at which pix_rst_n is seen high again are ignored, so a swath start there is missed and the lines that follow
are discarded and counted. The beat at the fourth edge is taken normally. The SRAM contents are not cleared, and
are never read before they are written again. Until the configuration copy arrives (within 100 ns), the pix_clk
side holds the reset values of CTRL and PIVOT_FLOOR, so a swath that starts sooner is ignored. The AHB port keeps
working during a pix_clk reset. The counters read their last copied values while the pix_clk side is in reset, and
zero once it leaves reset (within 200 ns). What this does to IRQ_STATUS is given under Interrupts.

hresetn low resets the hclk side: the registers take their reset values, hreadyout is high and hresp is OKAY, and
irq is low. The pix_clk side is not disturbed. A swath in progress keeps its configuration, and later swaths take
the reset configuration once it has been copied (ENABLE low, so they are ignored until software enables the block
again). With pix_rst_n high, that copy is taken within 100 ns after hresetn rises. A transfer in the first hclk
cycle after hresetn rises is served normally. The configuration copy in
flight when hresetn falls is either completed with the old values or repeated with the new ones. The pix_clk side
never takes a mixture.

Scan
----

With scan_en high, every flip-flop is on one of the 16 chains and both clocks run at up to 100 MHz. Chains 0 to
14 hold the pix_clk flip-flops and are balanced within 5% of each other. Chain 15 holds the hclk flip-flops. The
chains have no lockup latches, and the contents of each chain come out of scan_out inverted or not as the
integration notes list. scan_en must be low in operation.
