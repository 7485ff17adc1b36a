// Unit testbench of glm_fp_recip against the generated vector file and over every significand
module glm_fp_recip_tb;

  import glm_fp_pkg::*;

  localparam int TAG_WIDTH = 16;
  localparam int REPORT_LIMIT = 20;

  logic                 clk = 1'b0;
  logic                 rst;
  logic                 in_valid;
  logic [31:0]          x;
  logic [TAG_WIDTH-1:0] in_tag;
  logic                 out_valid;
  logic [31:0]          result;
  logic [TAG_WIDTH-1:0] out_tag;

  glm_fp_recip #(
    .TAG_WIDTH(TAG_WIDTH)
  ) dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .x(x),
    .in_tag(in_tag),
    .out_valid(out_valid),
    .result(result),
    .out_tag(out_tag)
  );

  always #5 clk = ~clk;

  // Vectors: operand and expected result
  logic [31:0] vectors [$][2];

  task automatic read_vectors(input string path);
    int          file;
    int          fields;
    string       line;
    logic [31:0] words [2];
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fgets(line, file) != 0) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%h %h", words[0], words[1]);
      if (fields != 2) begin
        $fatal(1, "bad line in %s: %s", path, line);
      end
      vectors.push_back(words);
    end
    $fclose(file);
  endtask

  // Scoreboard: issue cycle and vector index of each operation in flight
  int unsigned cycle = 0;
  int unsigned expected_index [$];
  int unsigned expected_cycle [$];
  int unsigned issued_count = 0;
  int unsigned passed = 0;
  int unsigned failed = 0;

  // Sweep of every significand at exponent 127
  bit          sweeping = 1'b0;
  int unsigned sweep_fraction = 0;

  task automatic report_miss(input string what, input int unsigned index);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("MISS %s: vector %0d x=%08h expected %08h got %08h", what, index, vectors[index][0],
               vectors[index][1], result);
    end
  endtask

  // For x = m 2^-23 above 1, 1/x lies in (0.5, 1) and is never a tie. q 2^-24 is correctly rounded when
  // m (2q - 1) < 2^48 < m (2q + 1).
  task automatic check_sweep();
    longint unsigned m;
    longint unsigned q;
    bit              good;
    m = (64'd1 << 23) | 64'(sweep_fraction);
    q = (64'd1 << 23) | 64'(result[22:0]);
    if (sweep_fraction == 0) begin
      good = result == 32'h3F800000;
    end else begin
      good = (result[31:23] == 9'd126) && (m * (2 * q - 1) < (64'd1 << 48)) && (m * (2 * q + 1) > (64'd1 << 48));
    end
    if (good) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("MISS sweep: x=%08h got %08h, not 1/x rounded to nearest", {9'd127, 23'(sweep_fraction)},
                 result);
      end
    end
    sweep_fraction++;
  endtask

  always @(posedge clk) begin
    int unsigned index;
    int unsigned issued;
    cycle <= cycle + 1;
    if (out_valid && sweeping) begin
      check_sweep();
    end else if (out_valid) begin
      if (expected_index.size() == 0) begin
        failed++;
        $display("MISS out_valid without an operation in flight at cycle %0d", cycle);
      end else begin
        index = expected_index.pop_front();
        issued = expected_cycle.pop_front();
        if (cycle - issued != RECIP_LATENCY) begin
          report_miss($sformatf("latency %0d", cycle - issued), index);
        end else if (out_tag != TAG_WIDTH'(index)) begin
          report_miss("tag", index);
        end else if (result !== vectors[index][1]) begin
          report_miss("result", index);
        end else begin
          passed++;
        end
      end
    end
    if (in_valid && !rst && !sweeping) begin
      expected_index.push_back(issued_count);
      expected_cycle.push_back(cycle);
      issued_count++;
    end
  end

  // Stimulus: back to back, with a short gap every 2,000 vectors
  initial begin
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/fp_recip_vectors.txt";
    end
    read_vectors(path);
    rst = 1'b1;
    in_valid = 1'b0;
    in_tag = '0;
    x = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    for (int i = 0; i < vectors.size(); i++) begin
      @(negedge clk);
      in_valid = 1'b1;
      x = vectors[i][0];
      in_tag = TAG_WIDTH'(i);
      if (i % 2000 == 1999) begin
        @(negedge clk);
        in_valid = 1'b0;
        repeat (2) @(negedge clk);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (RECIP_LATENCY + 4) @(negedge clk);
    if (expected_index.size() != 0) begin
      failed += expected_index.size();
      $display("MISS %0d operations never came out", expected_index.size());
    end
    if (issued_count != vectors.size()) begin
      failed++;
      $display("MISS %0d of %0d vectors issued", issued_count, vectors.size());
    end

    // Every significand, back to back
    sweeping = 1'b1;
    for (int f = 0; f < (1 << 23); f++) begin
      @(negedge clk);
      in_valid = 1'b1;
      x = {9'd127, 23'(f)};
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (RECIP_LATENCY + 4) @(negedge clk);
    if (sweep_fraction != (1 << 23)) begin
      failed++;
      $display("MISS sweep gave %0d results", sweep_fraction);
    end
    if (failed != 0) begin
      $error("%0d passed, %0d failed", passed, failed);
    end else begin
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
