// Simulation model of the ASAP7 integrated clock gate, written from its Liberty function
module ICGx2_ASAP7_75t_L (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // Plain Verilog takes 0 to X on GCLK for a rising edge and would clock the registers behind the gate, so a
  // reset would seem to reach them through a gate that it never opened. The gate stays closed instead.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
