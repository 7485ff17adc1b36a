// SRAM access trace for the read slack of the block-sum banks
package glm_sram_trace_pkg;

  typedef struct {
    realtime time_ns;
    int      address;
  } access_t;

  string instances [$];
  access_t writes [$];
  // reads of one cycle, keyed by address, counting distinct instances
  realtime read_time;
  int read_instances [64];
  realtime combiner_reads [$];
  int combiner_addresses [$];
  int open_reads [$];

  function automatic int register_instance(string name);
    instances.push_back(name);
    return instances.size() - 1;
  endfunction

  function automatic void close_cycle();
    for (int a = 0; a < 64; a++) begin
      if (read_instances[a] == 6) begin
        combiner_reads.push_back(read_time);
        combiner_addresses.push_back(a);
      end
      read_instances[a] = 0;
    end
  endfunction

  function automatic void record(int instance_id, logic write, logic [5:0] address);
    realtime now;
    now = $realtime;
    if (now != read_time) begin
      close_cycle();
      read_time = now;
    end
    if (write) begin
      writes.push_back('{now, int'(address)});
    end else begin
      read_instances[address]++;
    end
  endfunction

  // Smallest number of cycles from a combiner read to the next write of the
  // same address; -1 when no combiner read was followed by a write
  function automatic int read_slack_cycles(real period_ns, output int reads, output int measured);
    int best;
    int slack;
    int w;
    close_cycle();
    best = -1;
    reads = combiner_reads.size();
    measured = 0;
    w = 0;
    for (int r = 0; r < combiner_reads.size(); r++) begin
      for (w = 0; w < writes.size(); w++) begin
        if (writes[w].time_ns > combiner_reads[r] && writes[w].address == combiner_addresses[r]) begin
          slack = int'((writes[w].time_ns - combiner_reads[r]) / period_ns);
          measured++;
          if (best < 0 || slack < best) begin
            best = slack;
          end
          break;
        end
      end
    end
    return best;
  endfunction

endpackage
