// ------------------------------------------------------------------
// gated_register.sv      Register split over gates of eight flops
// ------------------------------------------------------------------

module gated_register #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  // Each gate stands in for a buffer of the clock tree, and the kit's
  // fanout limit of 8 binds clock nets, so the register is cut into equal
  // slices of at most eight flops. The enable must cover every load.
  localparam int GATES = (WIDTH + 7) / 8;

  for (genvar g = 0; g < GATES; g++) begin : slice
    localparam int LOW  = g * WIDTH / GATES;
    localparam int HIGH = (g + 1) * WIDTH / GATES - 1;

    logic            gated_clk;
    logic [HIGH:LOW] bits_q;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        bits_q <= data[HIGH:LOW];
      end
    end

    assign value[HIGH:LOW] = bits_q;
  end

endmodule
