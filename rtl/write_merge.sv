// ------------------------------------------------------------------
// write_merge.sv       Collector merge and column write repeaters
// ------------------------------------------------------------------

module write_merge (
  input  logic             clk,
  input  logic             reset,
  input  logic [2:0]       collector_valid,
  input  logic [2:0][7:0]  collector_address,
  input  logic [2:0][31:0] collector_data,
  output logic [2:0]       collector_ready,
  output logic [2:0]       column_write_valid,
  output logic [2:0][7:0]  column_write_address,
  output logic [2:0][31:0] column_write_data
);

  // Collectors take turns in a fixed rotation. A collector loads its
  // register in its turn and the merge register takes it one cycle later,
  // so port A registers every popped word exactly three cycles after its
  // pop, whatever the traffic.
  logic [2:0]  turn_q;
  logic [2:0]  taken;
  logic        merge_valid_q;
  logic [7:0]  merge_address_q;
  logic [31:0] merge_data_q;

  logic        selected_valid;
  logic [7:0]  selected_address;
  logic [31:0] selected_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn_q <= 3'b001;
    end else begin
      turn_q <= {turn_q[1:0], turn_q[2]};
    end
  end

  assign collector_ready = turn_q;
  assign taken           = {turn_q[0], turn_q[2:1]};

  // Merge register
  always_comb begin
    selected_valid   = 1'b0;
    selected_address = 8'd0;
    selected_data    = 32'd0;
    for (int c = 0; c < 3; c++) begin
      selected_valid   = selected_valid | (collector_valid[c] & taken[c]);
      selected_address = selected_address | (collector_address[c] & {8{taken[c]}});
      selected_data    = selected_data | (collector_data[c] & {32{taken[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    merge_address_q <= selected_address;
    merge_data_q    <= selected_data;
  end

  // Column repeaters, one set placed at each column. The keep attribute
  // stops synthesis from merging the three identical registers.
  for (genvar c = 0; c < 3; c++) begin : g_column
    logic        valid_q;
    logic [7:0]  address_q;
    logic [31:0] data_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= merge_valid_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      address_q <= merge_address_q;
      data_q    <= merge_data_q;
    end

    assign column_write_valid[c]   = valid_q;
    assign column_write_address[c] = address_q;
    assign column_write_data[c]    = data_q;
  end

endmodule
