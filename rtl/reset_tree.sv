// ------------------------------------------------------------------
// reset_tree.sv      Pad reset register and registered reset fan-out
// ------------------------------------------------------------------

module reset_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bist_mode,
  output logic [23:0] lane_reset,
  output logic [5:0]  group_reset,
  output logic        control_reset,
  output logic        bist_reset
);

  // Every register below holds the inverse of reset, so a simulator that
  // starts all registers at 0 begins with the whole core in reset.
  logic        rst_pad_q;
  logic        run_stage_q;
  logic        bist_mode_q;
  logic [23:0] lane_run_q;
  logic [5:0]  group_run_q;
  logic        control_run_q;
  logic        bist_run_q;

  // Pad register
  always_ff @(posedge clk) begin
    rst_pad_q <= rst_n;
  end

  // Second stage
  always_ff @(posedge clk) begin
    run_stage_q <= rst_pad_q;
  end

  // Mode sample
  // The mode is taken only while the second stage holds reset, so a change of
  // test_mode under rst_n cannot release either side before the reset has
  // reached the outputs.
  always_ff @(posedge clk) begin
    if (!run_stage_q) begin
      bist_mode_q <= bist_mode;
    end
  end

  // Output stage
  // One register per destination keeps each reset net local. The keep
  // attribute stops synthesis from merging the identical registers.
  for (genvar i = 0; i < 24; i++) begin : lane_stage
    (* keep *)
    always_ff @(posedge clk) begin
      lane_run_q[i] <= run_stage_q & !bist_mode_q;
    end
  end

  for (genvar g = 0; g < 6; g++) begin : group_stage
    (* keep *)
    always_ff @(posedge clk) begin
      group_run_q[g] <= run_stage_q & !bist_mode_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    control_run_q <= run_stage_q & !bist_mode_q;
  end

  always_ff @(posedge clk) begin
    bist_run_q <= run_stage_q & bist_mode_q;
  end

  assign lane_reset    = ~lane_run_q;
  assign group_reset   = ~group_run_q;
  assign control_reset = !control_run_q;
  assign bist_reset    = !bist_run_q;

endmodule
