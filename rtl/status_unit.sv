// ------------------------------------------------------------------
// status_unit.sv      Status frame pages for output lane 0
// ------------------------------------------------------------------

module status_unit (
  input  logic            clk,
  input  logic            reset,

  // Timing
  input  logic            frame_start,
  input  logic            tx_load,
  input  logic            tx_slot,

  // Page contents
  input  logic [1:0]      status_page,
  input  logic [23:0]     aligned,
  input  logic [23:0]     lane_aligned,
  input  logic            flag_clear,
  input  logic [23:0][7:0] slip_count,
  input  logic [23:0][7:0] header_error_count,
  input  logic [7:0]      packets_accepted,
  input  logic [7:0]      packets_crc_error,
  input  logic [7:0]      packets_rejected,
  input  logic            map_valid,
  input  logic            active_bank,
  input  logic [4:0]      reference_lane,
  input  logic            reference_present,

  output logic            status_bit
);

  // ------------------------------------------------------------------
  // Lost-alignment flags
  // ------------------------------------------------------------------

  // The output timer's registered copy of the aligned flags is one cycle
  // old, so a loss shows in the cycle in which aligned falls, and a loss
  // in the cycle of a clear wins over the clear. The configuration unit
  // raises flag_clear for COUNT_CLEAR bit 0 or bit 2.
  logic [23:0] alignment_lost;
  logic [23:0] lost_flag;
  logic [23:0] lost_shown;

  assign alignment_lost = lane_aligned & ~aligned;
  assign lost_shown     = lost_flag | alignment_lost;

  always_ff @(posedge clk) begin
    if (reset)
      lost_flag <= '0;
    else if (flag_clear)
      lost_flag <= alignment_lost;
    else
      lost_flag <= lost_shown;
  end

  // ------------------------------------------------------------------
  // Revision
  // ------------------------------------------------------------------

  // Base layers of release 3.0, with each metal bit set by its own tie
  // cell
  localparam logic [7:0] BASE_REVISION  = 8'h30;
  localparam logic [7:0] METAL_REVISION = 8'h00;

  logic [7:0] metal_revision;

  for (genvar index = 0; index < 8; index++) begin : metal_bit
    revision_bit #(
      .VALUE (METAL_REVISION[index])
    ) u_revision_bit (
      .value (metal_revision[index])
    );
  end

  // ------------------------------------------------------------------
  // Pages
  // ------------------------------------------------------------------

  // Slot s of a page sits in bit 127 - s, so the page shifts out from
  // the top. Multi-bit fields go most significant bit first.
  logic [127:0] chip_page;
  logic [127:0] lane_page [1:3];
  logic [127:0] selected_page;

  always_comb begin
    chip_page = '0;
    for (int lane = 0; lane < 24; lane++)
      chip_page[127 - lane] = aligned[lane];
    chip_page[103]    = map_valid;
    chip_page[102]    = active_bank;
    chip_page[101:97] = reference_lane;
    chip_page[96]     = reference_present;
    chip_page[95:88]  = packets_accepted;
    chip_page[87:80]  = packets_crc_error;
    chip_page[79:72]  = packets_rejected;
    for (int lane = 0; lane < 24; lane++)
      chip_page[71 - lane] = lost_shown[lane];
    chip_page[47:40]  = BASE_REVISION;
    chip_page[39:32]  = metal_revision;
  end

  always_comb begin
    for (int page = 1; page < 4; page++) begin
      for (int lane = 0; lane < 8; lane++) begin
        lane_page[page][127 - 16*lane -: 8]     = slip_count[8*(page-1) + lane];
        lane_page[page][127 - 16*lane - 8 -: 8] = header_error_count[8*(page-1) + lane];
      end
    end
  end

  always_comb begin
    case (status_page)
      2'd1:    selected_page = lane_page[1];
      2'd2:    selected_page = lane_page[2];
      2'd3:    selected_page = lane_page[3];
      default: selected_page = chip_page;
    endcase
  end

  // ------------------------------------------------------------------
  // Frame register
  // ------------------------------------------------------------------

  // The page is taken at every output frame start and shifts in step with
  // lane 0's serializer, which registers the same code one cycle later.
  logic [127:0] frame_bits;
  logic         shift;

  always_ff @(posedge clk) begin
    if (reset)
      shift <= 1'b0;
    else
      shift <= tx_load && tx_slot;
  end

  always_ff @(posedge clk) begin
    if (frame_start)
      frame_bits <= selected_page;
    else if (shift)
      frame_bits <= {frame_bits[126:0], 1'b0};
  end

  assign status_bit = frame_bits[127];

endmodule
