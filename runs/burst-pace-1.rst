Burst pace 1: when the block reads and sends the windows of a burst
===================================================================

The top-level bench's workload run (a 64-line swath at the full rate, lines back to back, three window rows of 63
windows) was run twice on the RTL of commit f713bc8 in the four-state simulator, as ``make bench-x`` builds it, from
a copy of the bench outside the repository with the probe below: once as the bench has it, with coef_ready high in
one cycle of every four (the comparator's slowest allowed pace), and once with coef_ready high in every cycle
(``+probe_ready_always``). The probe prints the time of each line start, of each combiner read of the block-sum
banks, with the cycles to the next write of the same address where one follows, and of each coefficient beat that
moves. Times are counted in pix_clk cycles (1 ns) from the start of each window row's last line (lines 31, 47 and
63 of the swath).

Both runs ended BENCH PASS: 189 windows checked, none dropped, read_slack_cycles 221.

.. list-table::
   :header-rows: 1

   * - Figure, the same in each of the three window rows
     - coef_ready in one cycle of four
     - coef_ready in every cycle
   * - First combiner read; last (window 62)
     - 17.5; 808.5
     - 17.5; 808.5
   * - Reads of windows 1 to 62, cycles a window
     - 12.63
     - 12.63
   * - Read margin of window 62 (rows 0 and 1; row 2 is not overwritten in the run)
     - 221 cycles, the smallest of the run
     - 221 cycles
   * - Channel 2 beat of window 0; of window 62
     - 139.2; 931.2
     - 131.2; 916.2
   * - Channel 2 beats of windows 0 to 62, cycles a window
     - 12.77 (792 cycles)
     - 12.66 (785 cycles)

The reads come at the same cycles whatever the comparator's pace: the combiner reads a window only when the solver
has a free register set, so the solver's sets, not the comparator, set the pace of a burst. The read margin is
measured to the write that overwrites the address, about 14 cycles later than the estimate 8c + 520 of the
specification (Window rows and deadlines).

The probe, against the bench of commit f713bc8 (not part of the repository's build):

.. code-block:: diff

   --- tb/sardana_glm_tb.sv
   +++ tb/sardana_glm_tb.sv
   @@ -973,6 +973,7 @@
                first_line_cycle = pix_cycle;
              end
              last_line_cycle = pix_cycle;
   +          $display("PROBE line %0d start_ns %0.3f", line_starts, $realtime);
              line_starts++;
            end
          end else begin
   @@ -994,6 +995,9 @@

          // sample late in the cycle, as the next rising edge will see it
          #(pix_period_ns / 4.0);
   +      if (coef_valid === 1'b1 && coef_ready === 1'b1) begin
   +        $display("PROBE beat_ns %0.3f", $realtime);
   +      end
          if (!pix_rst_n || monitor_reset || window_check == null) begin
            if (reset_low_edges >= 3 && coef_valid !== 1'b0) begin
              fail("coef_valid is still high after the third edge with pix_rst_n low");
   @@ -1261,6 +1265,7 @@
        real cycles_per_line;
        configure(1'b1, FP_ONE, 4'hF);
        ready_period = 4;
   +    if ($test$plusargs("probe_ready_always")) ready_period = 1;
        $display("FIGURE workload_start_ns %0d", longint'($realtime));
        builder.push_swath(glm_pixels::CORRELATED, 11, 64, 1'b1, LINE_BEATS);
        fork
   --- tb/glm_sram_trace_pkg.sv
   +++ tb/glm_sram_trace_pkg.sv
   @@ -56,10 +56,12 @@
        measured = 0;
        w = 0;
        for (int r = 0; r < combiner_reads.size(); r++) begin
   +      $display("PROBE read_ns %0.3f address %0d", combiner_reads[r], combiner_addresses[r]);
          for (w = 0; w < writes.size(); w++) begin
            if (writes[w].time_ns > combiner_reads[r] && writes[w].address == combiner_addresses[r]) begin
              slack = int'((writes[w].time_ns - combiner_reads[r]) / period_ns);
              measured++;
   +          $display("PROBE slack read_ns %0.3f address %0d cycles %0d", combiner_reads[r], combiner_addresses[r], slack);
              if (best < 0 || slack < best) begin
                best = slack;
              end
