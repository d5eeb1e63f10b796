// ------------------------------------------------------------------
// mbist_agent.sv      Per-group compare of memory test reads
// ------------------------------------------------------------------

module mbist_agent (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] store_a_data,
  input  logic [31:0] store_b_data,
  input  logic        map_all_ones,
  input  logic        map_any_one,
  input  logic        compare_a,
  input  logic        compare_b,
  input  logic        expected,
  output logic        fail
);

  logic [31:0] store_a_q;
  logic [31:0] store_b_q;
  logic        a_all_ones;
  logic        a_any_one;
  logic        b_all_ones;
  logic        b_any_one;
  logic        a_has_zero;
  logic        a_has_one;
  logic        b_has_zero;
  logic        b_has_one;
  logic        mismatch_a;
  logic        mismatch_b;

  // Macro output registers
  always_ff @(posedge clk) begin
    store_a_q <= store_a_data;
    store_b_q <= store_b_data;
  end

  // Word reductions
  // Each word is reduced to all ones and any one in a register beside its
  // capture register, so only two bits per port cross the core to the
  // compare. The connection memory's pair comes from its own wrapper.
  always_ff @(posedge clk) begin
    a_all_ones <= &store_a_q;
    a_any_one  <= |store_a_q;
    b_all_ones <= &store_b_q;
    b_any_one  <= |store_b_q;
  end

  // Compare
  // Port A reads the connection memory in the same cycle as the frame
  // store, so their reductions are judged together.
  assign a_has_zero = !(a_all_ones && map_all_ones);
  assign a_has_one  = a_any_one || map_any_one;
  assign b_has_zero = !b_all_ones;
  assign b_has_one  = b_any_one;
  assign mismatch_a = expected ? a_has_zero : a_has_one;
  assign mismatch_b = expected ? b_has_zero : b_has_one;

  // Sticky fail
  always_ff @(posedge clk) begin
    if (reset) begin
      fail <= 1'b0;
    end else if ((compare_a && mismatch_a) || (compare_b && mismatch_b)) begin
      fail <= 1'b1;
    end
  end

endmodule
