// ------------------------------------------------------------------
// revision_bit.sv      Metal-programmable revision bit
// ------------------------------------------------------------------

// A metal and via change moves the load from the low tie to the spare
// high tie beside it, so both cells must survive to the layout.
module revision_bit (
  output logic value
);

  (* keep *)
  sg13g2_tielo u_low (
    .L_LO (value)
  );

  (* keep *)
  sg13g2_tiehi u_high (
    .L_HI ()
  );

endmodule
