// ------------------------------------------------------------------
// revision_bit.sv      Metal-programmable revision bit
// ------------------------------------------------------------------

// A metal and via change moves the load from the low tie to the spare
// high tie beside it, so both cells must survive to the layout. VALUE
// says which of the two drives the bit; the other's output is open.
module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic low;
  logic high;

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (low)
  );

  (* keep *)
  sg13g2_tiehi u_high (
    .L_HI (high)
  );

  assign value = VALUE ? high : low;

endmodule
