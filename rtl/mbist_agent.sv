// ------------------------------------------------------------------
// mbist_agent.sv      Per-group compare of memory test reads
// ------------------------------------------------------------------

module mbist_agent (
  input  logic        clk,
  input  logic        reset,
  input  logic [31:0] store_a_data,
  input  logic [31:0] store_b_data,
  input  logic [47:0] map_data,
  input  logic        compare_a,
  input  logic        compare_b,
  input  logic        expected,
  output logic        fail
);

  logic [31:0] store_a_q;
  logic [31:0] store_b_q;
  logic [47:0] map_q;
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
    map_q     <= map_data;
  end

  // Compare
  // The words are reduced to their zeros and ones ahead of the expected
  // value, which crosses the whole core and so only selects the result.
  assign a_has_zero = !(&store_a_q && &map_q);
  assign a_has_one  = |store_a_q || |map_q;
  assign b_has_zero = !(&store_b_q);
  assign b_has_one  = |store_b_q;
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
