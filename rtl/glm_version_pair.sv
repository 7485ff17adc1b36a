// One bit of ID's version byte, set by metal: a tie-high and a tie-low cell side by side, the bit's net on one of
// them. Both cells stay through synthesis and layout, so that the bit changes by wires and vias alone.
module glm_version_pair #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  (* keep *) TIEHIx1_ASAP7_75t_R u_tie_high (
    .H (high)
  );

  (* keep *) TIELOx1_ASAP7_75t_R u_tie_low (
    .L (low)
  );

  assign value = VALUE ? high : low;

endmodule
