// ------------------------------------------------------------------
// clock_mux.sv      Static selection between two clocks
// ------------------------------------------------------------------

module clock_mux (
  input  logic clk_0,
  input  logic clk_1,
  input  logic select,
  output logic clk_out
);

  // select is static while the chip runs, so a plain mux is safe
  (* keep *)
  sg13g2_mux2_2 u_cell (
    .A0 (clk_0),
    .A1 (clk_1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
