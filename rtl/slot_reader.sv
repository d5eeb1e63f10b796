// ------------------------------------------------------------------
// slot_reader.sv      Index register, frame-store reads, bit select
// ------------------------------------------------------------------

module slot_reader (
  input  logic        clk,
  input  logic        reset,

  // Connection memory side, from its capture register
  input  logic        index_load,
  input  logic [47:0] memory_read_data,

  // Column copies of the lane hand-off state, and map state
  input  logic [23:0] read_bank,
  input  logic [23:0] show,
  input  logic        map_valid,

  // Frame store port B
  output logic        store_read_enable,
  output logic [7:0]  store_read_address,
  input  logic [31:0] store_read_data,

  // Selected bit, to the group's serializers
  output logic        slot_bit
);

  // ------------------------------------------------------------------
  // Index register
  // ------------------------------------------------------------------

  // The capture register reloads every cycle, so lane 0 takes field 0
  // from it directly and fields 1 to 3 move into the index register at
  // the edge of lane 0's read. The index register reloads before lanes 2
  // and 3 select their bits, so every read carries its own bit number and
  // valid flag down the pipeline.
  logic [3:0]   lane_select;
  logic [47:12] index;

  always_ff @(posedge clk) begin
    if (lane_select[0])
      index <= memory_read_data[47:12];
  end

  always_ff @(posedge clk) begin
    if (reset)
      lane_select <= '0;
    else
      lane_select <= {lane_select[2:0], index_load};
  end

  // ------------------------------------------------------------------
  // Frame-store read
  // ------------------------------------------------------------------

  logic [11:0] field;
  logic [4:0]  source_lane;
  logic [6:0]  source_slot;
  logic [31:0] read_bank_wide;
  logic [31:0] show_wide;

  always_comb begin
    field = lane_select[0] ? memory_read_data[11:0] : 12'b0;
    for (int k = 1; k < 4; k++) begin
      if (lane_select[k])
        field = field | index[12*k +: 12];
    end
  end

  assign source_lane    = field[11:7];
  assign source_slot    = field[6:0];
  assign read_bank_wide = {8'b0, read_bank};
  assign show_wide      = {8'b0, show};

  assign store_read_enable  = |lane_select;
  assign store_read_address = {read_bank_wide[source_lane], source_lane, source_slot[6:5]};

  // ------------------------------------------------------------------
  // Bit number pipeline and bit select
  // ------------------------------------------------------------------

  // Source lanes 24 to 31 show nothing, so they send 0 like a lane
  // without a frame in this output frame.
  logic [4:0]  bit_number_read;
  logic [4:0]  bit_number_data;
  logic        bit_valid_read;
  logic        bit_valid_data;
  logic [31:0] store_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      bit_valid_read <= 1'b0;
      bit_valid_data <= 1'b0;
    end
    else begin
      bit_valid_read <= store_read_enable && map_valid && show_wide[source_lane];
      bit_valid_data <= bit_valid_read;
    end
  end

  always_ff @(posedge clk) begin
    bit_number_read <= source_slot[4:0];
    bit_number_data <= bit_number_read;
    store_data      <= store_read_data;
  end

  assign slot_bit = bit_valid_data && store_data[bit_number_data];

endmodule
