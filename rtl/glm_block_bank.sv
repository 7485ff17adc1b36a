// Block-sum banks: two banks of three SRAMs, one entry per block column
// A line sum at sum_valid in cycle t is written as it is in cycle t on line 0 of its block row. On later lines the
// entry is read in t, the sum is added to the SRAM outputs in t+1 and written back in t+2. The combiner reads both
// banks at one address in any cycle where the read-modify-write leaves the ports free.
module glm_block_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         sum_valid,
  input  logic [5:0]   sum_column,
  input  logic [3:0]   sum_line,
  input  logic [3:0]   sum_row,
  input  logic [359:0] sum_products,
  input  logic [83:0]  sum_channels,
  input  logic         read_request,
  input  logic [5:0]   read_column,
  output logic         read_grant,
  output logic [587:0] read_data_bank0,
  output logic [587:0] read_data_bank1,
  output logic         write_done,
  output logic         write_bank,
  output logic [5:0]   write_column,
  output logic [3:0]   write_row,
  output logic [3:0]   write_line
);

  localparam int Fields = 21;

  logic         gated_clk;
  logic         rmw_add;
  logic         rmw_write;
  logic [Fields-1:0] rmw_select;
  logic [27:0]  line_field [Fields];
  logic [27:0]  rmw_field [Fields];
  logic [255:0] write_word [3];
  logic [255:0] bank0_word [3];
  logic [255:0] bank1_word [3];

  // Line sum fields, zero-extended
  for (genvar field = 0; field < 15; field++) begin : g_product
    assign line_field[field] = {4'd0, sum_products[24 * field +: 24]};
  end

  for (genvar channel = 0; channel < 6; channel++) begin : g_channel
    assign line_field[15 + channel] = {14'd0, sum_channels[14 * channel +: 14]};
  end

  // Port schedule
  logic clear_write;
  logic rmw_read;
  logic port_taken;

  assign clear_write = sum_valid & (sum_line == 4'd0);
  assign rmw_read = sum_valid & (sum_line != 4'd0);
  assign port_taken = sum_valid | rmw_write;
  assign read_grant = read_request & ~port_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_add <= 1'b0;
      rmw_write <= 1'b0;
    end else begin
      rmw_add <= rmw_read;
      rmw_write <= rmw_add;
    end
  end

  // The add in t+1 selects its bank with a register per field, so the select does not wait on a 588-pin net.
  always_ff @(posedge clk) begin
    if (rst) begin
      rmw_select <= '0;
    end else if (sum_valid) begin
      rmw_select <= {Fields{sum_row[0]}};
    end
  end

  // Write event
  // The line sum and its position stay on sum_* until the next sum_valid, at least 8 cycles on, so the write in
  // t+2 still finds its column, row and line there.
  assign write_done = clear_write | rmw_write;
  assign write_bank = sum_row[0];
  assign write_column = sum_column;
  assign write_row = sum_row;
  assign write_line = sum_line;

  // Work gate
  // The SRAMs run on this clock too, so the enable covers every cycle in which a bank may be enabled (bank_enable
  // is never set outside read_request, sum_valid and rmw_write). An SRAM keeps its output over a cycle without
  // an access, so an edge that the gate holds back changes nothing.
  logic gate_enable;

  assign gate_enable = rmw_add | sum_valid | rmw_write | read_request | rst;

  glm_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // Read-modify-write add
  for (genvar field = 0; field < Fields; field++) begin : g_add
    logic [27:0] old_field;

    assign old_field = rmw_select[field] ? bank1_word[field / 7][28 * (field % 7) +: 28]
                                  : bank0_word[field / 7][28 * (field % 7) +: 28];

    always_ff @(posedge gated_clk) begin
      rmw_field[field] <= old_field + line_field[field];
    end
  end

  // Write words
  for (genvar sram = 0; sram < 3; sram++) begin : g_word
    for (genvar slot = 0; slot < 7; slot++) begin : g_slot
      assign write_word[sram][28 * slot +: 28] = rmw_write ? rmw_field[7 * sram + slot] : line_field[7 * sram + slot];
    end
    assign write_word[sram][255:196] = '0;
  end

  // SRAM ports
  logic [1:0] bank_enable;
  logic [1:0] bank_write;
  logic [5:0] address;

  always_comb begin
    bank_enable = {2{read_grant}};
    bank_write = 2'b00;
    if (port_taken) begin
      bank_enable[sum_row[0]] = 1'b1;
    end
    if (clear_write | rmw_write) begin
      bank_write[sum_row[0]] = 1'b1;
    end
  end

  assign address = read_grant ? read_column : sum_column;

  glm_sram_64x256 u_bank0_sram0 (
    .clk        (gated_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (address),
    .write_data (write_word[0]),
    .read_data  (bank0_word[0])
  );

  glm_sram_64x256 u_bank0_sram1 (
    .clk        (gated_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (address),
    .write_data (write_word[1]),
    .read_data  (bank0_word[1])
  );

  glm_sram_64x256 u_bank0_sram2 (
    .clk        (gated_clk),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (address),
    .write_data (write_word[2]),
    .read_data  (bank0_word[2])
  );

  glm_sram_64x256 u_bank1_sram0 (
    .clk        (gated_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (address),
    .write_data (write_word[0]),
    .read_data  (bank1_word[0])
  );

  glm_sram_64x256 u_bank1_sram1 (
    .clk        (gated_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (address),
    .write_data (write_word[1]),
    .read_data  (bank1_word[1])
  );

  glm_sram_64x256 u_bank1_sram2 (
    .clk        (gated_clk),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (address),
    .write_data (write_word[2]),
    .read_data  (bank1_word[2])
  );

  // Combiner read data
  for (genvar field = 0; field < Fields; field++) begin : g_read
    assign read_data_bank0[28 * field +: 28] = bank0_word[field / 7][28 * (field % 7) +: 28];
    assign read_data_bank1[28 * field +: 28] = bank1_word[field / 7][28 * (field % 7) +: 28];
  end

  // Port checks
  // A granted read must find both banks free of the read-modify-write, and a new line sum must not arrive while the
  // previous one is still being added or written.
  assert property (@(posedge clk) disable iff (rst) read_grant |-> !(sum_valid || rmw_write));
  assert property (@(posedge clk) disable iff (rst) read_grant |-> (bank_write == 2'b00));
  assert property (@(posedge clk) disable iff (rst) sum_valid |-> !(rmw_add || rmw_write));
  assert property (@(posedge clk) disable iff (rst) (|bank_enable) |-> gate_enable);

endmodule
