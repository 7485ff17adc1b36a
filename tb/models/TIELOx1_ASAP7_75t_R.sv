// Simulation model of the library's tie-low cell, for runs of the RTL, which instantiates it for the version byte
module TIELOx1_ASAP7_75t_R (
  output logic L
);

  assign L = 1'b0;

endmodule
