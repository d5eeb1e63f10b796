// ------------------------------------------------------------------
// elastic_fifo.sv      Lane word FIFO behind a holding register
// ------------------------------------------------------------------

module elastic_fifo #(
  parameter int DEPTH = 3,
  parameter int WIDTH = 33
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  input  logic             pop,
  output logic             valid,
  output logic [WIDTH-1:0] head
);

  // Stage 0 is the holding register at the deserializer and stage DEPTH
  // the head. A word moves one stage per cycle into an empty stage only,
  // so no stage depends on the pop of the same cycle. Words arrive at
  // least 100 cycles apart, which leaves ample time to close the gaps.
  logic [WIDTH-1:0] stage_q [DEPTH+1];
  logic [DEPTH:0]   stage_valid_q;
  logic [DEPTH:0]   load;
  logic [DEPTH:0]   leave;

  assign load[0] = push;

  for (genvar k = 1; k <= DEPTH; k++) begin : g_load
    assign load[k]    = stage_valid_q[k-1] && !stage_valid_q[k];
    assign leave[k-1] = load[k];
  end

  assign leave[DEPTH] = pop;

  // Stage valid flags
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= load | (stage_valid_q & ~leave);
    end
  end

  // Stage data
  always_ff @(posedge clk) begin
    if (load[0]) begin
      stage_q[0] <= push_data;
    end
    for (int k = 1; k <= DEPTH; k++) begin
      if (load[k]) begin
        stage_q[k] <= stage_q[k-1];
      end
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (reset) !(push && full));

  assign full  = stage_valid_q[0];
  assign valid = stage_valid_q[DEPTH];
  assign head  = stage_q[DEPTH];

endmodule
