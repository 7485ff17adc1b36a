// Simulation model of the library's tie-high cell, for runs of the RTL, which instantiates it for the version byte
module TIEHIx1_ASAP7_75t_R (
  output logic H
);

  assign H = 1'b1;

endmodule
