// ------------------------------------------------------------------
// write_collector.sv   Round-robin word collector for eight lanes
// ------------------------------------------------------------------

module write_collector #(
  parameter int COLLECTOR = 0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [7:0]       word_valid,
  input  logic [7:0][31:0] word_data,
  input  logic [7:0][2:0]  word_address,
  output logic [7:0]       word_ready,
  input  logic             merge_ready,
  output logic             write_valid,
  output logic [7:0]       write_address,
  output logic [31:0]      write_data
);

  logic [2:0]  last_q;
  logic        write_valid_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;

  logic [7:0]  after_last;
  logic [7:0]  request_after;
  logic [7:0]  grant;
  logic [2:0]  grant_index;
  logic [2:0]  selected_address;
  logic [31:0] selected_data;

  // Lanes after the last one granted take priority
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      after_last[i] = (i > int'(last_q));
    end
  end

  assign request_after = word_valid & after_last;

  always_comb begin
    grant       = 8'd0;
    grant_index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (word_valid[i]) begin
        grant       = 8'd1 << i;
        grant_index = 3'(i);
      end
    end
    for (int i = 7; i >= 0; i--) begin
      if (request_after[i]) begin
        grant       = 8'd1 << i;
        grant_index = 3'(i);
      end
    end
  end

  // The merge takes this register in the cycle after merge_ready, so a
  // lane is popped only in the collector's own turn.
  assign word_ready = merge_ready ? grant : 8'd0;

  always_comb begin
    selected_address = 3'd0;
    selected_data    = 32'd0;
    for (int i = 0; i < 8; i++) begin
      selected_address = selected_address | (word_address[i] & {3{grant[i]}});
      selected_data    = selected_data | (word_data[i] & {32{grant[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_q        <= 3'd7;
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= merge_ready && (word_valid != 8'd0);
      if (merge_ready && (word_valid != 8'd0)) begin
        last_q <= grant_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    write_address_q <= {selected_address[2], 2'(COLLECTOR), grant_index, selected_address[1:0]};
    write_data_q    <= selected_data;
  end

  assign write_valid   = write_valid_q;
  assign write_address = write_address_q;
  assign write_data    = write_data_q;

endmodule
