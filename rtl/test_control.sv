// ------------------------------------------------------------------
// test_control.sv      Mode decode, clock selection and shift groups
// ------------------------------------------------------------------

module test_control (
  input  logic       core_clk,
  input  logic       test_clk,
  input  logic [1:0] test_mode,
  input  logic       scan_en,
  output logic       bist_mode,
  output logic       scan_mode,
  output logic       scan_shift,
  output logic [2:0] clk_group
);

  logic       selected_clk;
  logic [2:0] shift_phase_q;

  // Mode decode
  assign bist_mode  = test_mode == 2'b01;
  assign scan_mode  = test_mode == 2'b10;
  assign scan_shift = scan_mode & scan_en;

  // Clock selection
  clock_mux u_clock_mux (
    .clk_0   (core_clk),
    .clk_1   (test_clk),
    .select  (scan_mode),
    .clk_out (selected_clk)
  );

  // Shift sequencer
  // Group g's gate latches phase bit g during the low phase, so the bit set at
  // edge k releases the pulse at edge k + 1. Starting from 001 when scan_en
  // rises, group g pulses on edges 3n + g counted from the first shift edge.
  always_ff @(posedge test_clk) begin
    if (!scan_shift) begin
      shift_phase_q <= 3'b001;
    end else begin
      shift_phase_q <= {shift_phase_q[1:0], shift_phase_q[2]};
    end
  end

  // Group clock gates
  // Outside shift the test enable holds every gate open.
  for (genvar g = 0; g < 3; g++) begin : group_gate
    clock_gate u_clock_gate (
      .clk         (selected_clk),
      .enable      (shift_phase_q[g]),
      .test_enable (!scan_shift),
      .gated_clk   (clk_group[g])
    );
  end

endmodule
