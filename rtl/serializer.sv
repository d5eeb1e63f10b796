// ------------------------------------------------------------------
// serializer.sv      Output register of one transmit lane
// ------------------------------------------------------------------

module serializer #(
  parameter bit STATUS_LANE = 1'b0
) (
  input  logic clk,
  input  logic reset,

  // Bit code, from the timer for lane 0 of a group, else from the lane before
  input  logic load_in,
  input  logic slot_in,
  input  logic value_in,
  input  logic type_in,
  output logic load_out,
  output logic slot_out,
  output logic value_out,
  output logic type_out,

  input  logic slot_bit,
  input  logic status_send,
  input  logic status_bit,

  output logic tx_bit
);

  // Each lane registers the code once, so lane k of a group loads its
  // bit k cycles after lane 0, in step with its frame-store read.
  logic status_active;
  logic next_bit;

  assign status_active = STATUS_LANE && status_send;

  // A status frame has type 10, so only header bit 2 changes
  always_comb begin
    if (slot_out)
      next_bit = status_active ? status_bit : slot_bit;
    else
      next_bit = value_out || (status_active && type_out);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_out  <= 1'b0;
      slot_out  <= 1'b0;
      value_out <= 1'b0;
      type_out  <= 1'b0;
      tx_bit    <= 1'b0;
    end
    else begin
      load_out  <= load_in;
      slot_out  <= slot_in;
      value_out <= value_in;
      type_out  <= type_in;
      if (load_out)
        tx_bit <= next_bit;
    end
  end

endmodule
