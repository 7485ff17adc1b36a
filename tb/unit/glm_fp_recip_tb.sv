// Unit testbench of glm_fp_recip against the generated vector file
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

  task automatic report_miss(input string what, input int unsigned index);
    failed++;
    if (failed <= REPORT_LIMIT) begin
      $display("MISS %s: vector %0d x=%08h expected %08h got %08h", what, index, vectors[index][0],
               vectors[index][1], result);
    end
  endtask

  always @(posedge clk) begin
    int unsigned index;
    int unsigned issued;
    cycle <= cycle + 1;
    if (out_valid) begin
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
    if (in_valid && !rst) begin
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
    if (failed != 0) begin
      $error("%0d passed, %0d failed", passed, failed);
    end else begin
      $display("%0d passed, %0d failed", passed, failed);
    end
    $finish;
  end

endmodule
