// ------------------------------------------------------------------
// scan_out_mux.sv      Scan chain output onto a data pad
// ------------------------------------------------------------------

module scan_out_mux (
  input  logic functional_data,
  input  logic scan_data,
  input  logic scan_shift,
  output logic pad_data
);

  (* keep *)
  sg13g2_mux2_1 u_cell (
    .A0 (functional_data),
    .A1 (scan_data),
    .S  (scan_shift),
    .X  (pad_data)
  );

endmodule
