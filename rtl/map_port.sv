// ------------------------------------------------------------------
// map_port.sv      Connection memory access for one output group
// ------------------------------------------------------------------

module map_port #(
  parameter int GROUP = 0
) (
  input  logic        clk,
  input  logic        reset,

  // Slot read schedule, one cycle ahead of the port
  input  logic        slot_read,
  input  logic [6:0]  slot_number,
  output logic        index_load,

  // Map state and writes from the configuration unit
  input  logic        active_bank,
  input  logic        copy_enable,
  input  logic        map_write,
  input  logic        map_fill,
  input  logic [7:0]  map_address,
  input  logic [4:0]  map_first,
  input  logic [4:0]  map_last,
  input  logic [11:0] map_index,
  input  logic        map_zero,

  // Active word in the capture register, for the copy
  input  logic [47:0] read_data,

  // Connection memory
  output logic        memory_enable,
  output logic        memory_write,
  output logic        memory_read,
  output logic [7:0]  memory_address,
  output logic [47:0] memory_write_data,
  output logic [47:0] memory_write_mask
);

  // ------------------------------------------------------------------
  // Local copies of the broadcasts
  // ------------------------------------------------------------------

  // The read schedule and the map commands cross the whole core, so each
  // port registers its own copy one cycle after they are issued. The keep
  // attribute stops synthesis from merging the six identical copies.
  logic        port_read;
  logic [6:0]  port_slot;
  logic        port_bank;
  logic        port_copy;
  logic        port_write;
  logic        port_fill;
  logic [7:0]  port_address;
  logic [4:0]  port_first;
  logic [4:0]  port_last;
  logic [11:0] port_index;
  logic        port_zero;

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      port_read  <= 1'b0;
      port_copy  <= 1'b0;
      port_write <= 1'b0;
    end
    else begin
      port_read  <= slot_read;
      port_copy  <= copy_enable;
      port_write <= map_write;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_slot    <= slot_number;
    port_bank    <= active_bank;
    port_fill    <= map_fill;
    port_address <= map_address;
    port_first   <= map_first;
    port_last    <= map_last;
    port_index   <= map_index;
    port_zero    <= map_zero;
  end

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------

  // The active word of a slot sits in the capture register two cycles
  // after its read, and the copy writes it to the shadow bank then.
  logic       read_issued;
  logic [6:0] read_slot;
  logic       copy_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_issued <= 1'b0;
      index_load  <= 1'b0;
    end
    else begin
      read_issued <= port_read;
      index_load  <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read)
      read_slot <= port_slot;
  end

  assign copy_now = port_copy && index_load;

  // ------------------------------------------------------------------
  // Field decode
  // ------------------------------------------------------------------

  // A fill computes each field's source lane here, since the four output
  // lanes of a word take four different sources.
  logic [3:0]      field_enable;
  logic [3:0][4:0] field_lane;
  logic            any_field;

  for (genvar k = 0; k < 4; k++) begin : field
    localparam logic [4:0] OutputLane = 5'(4 * GROUP + k);

    logic [5:0] lane_sum;
    logic [4:0] lane_wrapped;
    logic [5:0] last_bound;

    assign lane_sum    = {1'b0, OutputLane} + {1'b0, port_index[11:7]};
    assign last_bound  = {1'b0, port_last} + 6'd1;

    always_comb begin
      if (lane_sum >= 6'd48)
        lane_wrapped = 5'(lane_sum - 6'd48);
      else if (lane_sum >= 6'd24)
        lane_wrapped = 5'(lane_sum - 6'd24);
      else
        lane_wrapped = lane_sum[4:0];
    end

    always_comb begin
      if (!port_fill) begin
        field_enable[k] = port_first == OutputLane;
        field_lane[k]   = port_index[11:7];
      end
      else begin
        field_enable[k] = port_first <= OutputLane && {1'b0, OutputLane} < last_bound;
        field_lane[k]   = port_zero ? 5'd31 : lane_wrapped;
      end
    end
  end

  assign any_field = |field_enable;

  // ------------------------------------------------------------------
  // Port registers
  // ------------------------------------------------------------------

  // The slot read owns one cycle in four and the copy one more. Map
  // writes arrive only in the others, so the order below never drops one.
  logic            copy_write;
  logic [3:0]      write_fields;
  logic [3:0][4:0] write_lane;
  logic [6:0]      write_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
      copy_write    <= 1'b0;
    end
    else begin
      memory_enable <= port_read || copy_now || (port_write && any_field);
      memory_write  <= !port_read && (copy_now || (port_write && any_field));
      memory_read   <= port_read;
      copy_write    <= !port_read && copy_now;
    end
  end

  always_ff @(posedge clk) begin
    if (port_read) begin
      memory_address <= {port_bank, port_slot};
    end
    else if (copy_now) begin
      memory_address <= {!port_bank, read_slot};
      write_fields   <= 4'b1111;
    end
    else if (port_write) begin
      memory_address <= port_address;
      write_fields   <= field_enable;
      write_lane     <= field_lane;
      write_slot     <= port_index[6:0];
    end
  end

  // Each mask bit and the shared slot bits fan out from one register
  for (genvar k = 0; k < 4; k++) begin : pins
    assign memory_write_mask[12*k +: 12] = {12{write_fields[k]}};
    assign memory_write_data[12*k +: 12] = copy_write ? read_data[12*k +: 12] : {write_lane[k], write_slot};
  end

endmodule
