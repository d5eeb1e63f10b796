// ------------------------------------------------------------------
// output_timer.sv      Output frame timing and reference tracking
// ------------------------------------------------------------------

module output_timer (
  input  logic        clk,
  input  logic        reset,

  // Lane state
  input  logic [23:0] aligned,
  input  logic [23:0] header_start,
  input  logic [4:0]  ref_lane,

  // Frame timing, to the lanes and the control units
  output logic        frame_start,
  output logic        reads_done,
  output logic [9:0]  cycles_to_start,
  output logic [4:0]  reference_lane,
  output logic        reference_present,

  // Slot read schedule, to the map ports
  output logic        slot_read,
  output logic [6:0]  slot_number,

  // Bit code for lane 0 of every group
  output logic        tx_load,
  output logic        tx_slot,
  output logic        tx_value,
  output logic        tx_type
);

  // ------------------------------------------------------------------
  // Schedule
  // ------------------------------------------------------------------

  // Cycles are counted from frame_start, which is also the first cycle of
  // header bit 7 on output lane 0. A slot read issued at position 25 + 4s
  // reaches the frame store in cycles 29 + 4s to 32 + 4s.
  localparam logic [9:0] ResetCount     = 10'd8;
  localparam logic [9:0] ResetPosition  = 10'd544;
  localparam logic [9:0] FirstSlotRead  = 10'd25;
  localparam logic [9:0] LastSlotRead   = 10'd533;
  localparam logic [9:0] LastStoreRead  = 10'd540;
  localparam logic [9:0] FrameBase      = 10'd543;

  localparam logic signed [10:0] HalfBit       = 11'sd2;
  localparam logic signed [10:0] NominalFrame  = 11'sd552;
  localparam logic signed [10:0] HalfFrame     = 11'sd276;

  logic [9:0]  position;
  logic [9:0]  length_minus_one;
  logic [1:0]  idle_bits;
  logic [1:0]  idle_next;
  logic [6:0]  sequence_history;
  logic [7:0]  bit_quad;

  // ------------------------------------------------------------------
  // Reference lane
  // ------------------------------------------------------------------

  logic [31:0] aligned_wide;
  logic [31:0] header_start_wide;
  logic [4:0]  lowest_aligned;
  logic [4:0]  reference_next;
  logic        any_aligned;
  logic        reference_changed;
  logic        reference_pulse;

  assign aligned_wide      = {8'b0, aligned};
  assign header_start_wide = {8'b0, header_start};
  assign any_aligned       = |aligned;

  always_comb begin
    lowest_aligned = '0;
    for (int lane = 23; lane >= 0; lane--) begin
      if (aligned[lane])
        lowest_aligned = 5'(lane);
    end
  end

  assign reference_next    = aligned_wide[ref_lane] ? ref_lane : lowest_aligned;
  assign reference_changed = any_aligned && (!reference_present || reference_next != reference_lane);

  always_ff @(posedge clk) begin
    if (reset) begin
      reference_lane    <= '0;
      reference_present <= 1'b0;
      reference_pulse   <= 1'b0;
    end
    else begin
      reference_lane    <= reference_next;
      reference_present <= any_aligned;
      reference_pulse   <= reference_present && header_start_wide[reference_lane] && !reference_changed;
    end
  end

  // ------------------------------------------------------------------
  // Offset capture and measurement
  // ------------------------------------------------------------------

  // The error of a measurement is the distance from the reference's header
  // to the timer's next frame start, less the held offset, wrapped into half
  // a nominal frame either side. It always predicts the lateness of the
  // frame start that was next when the header arrived.
  logic                capture_pending;
  logic                tracking;
  logic [9:0]          offset;
  logic                measure_first;
  logic                measure_second;
  logic                near_first;
  logic                near_second;
  logic signed [10:0]  difference;
  logic signed [10:0]  wrapped;
  logic signed [10:0]  measured;
  logic signed [10:0]  lateness;
  logic signed [10:0]  base;
  logic signed [10:0]  adjust_current;
  logic signed [10:0]  adjust_next;

  always_ff @(posedge clk) begin
    if (reset || !any_aligned) begin
      capture_pending <= 1'b0;
      tracking        <= 1'b0;
    end
    else if (reference_changed) begin
      capture_pending <= 1'b1;
      tracking        <= 1'b0;
    end
    else if (reference_pulse && capture_pending) begin
      capture_pending <= 1'b0;
      tracking        <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reference_pulse && capture_pending)
      offset <= cycles_to_start;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      measure_first  <= 1'b0;
      measure_second <= 1'b0;
    end
    else begin
      measure_first  <= reference_pulse && (tracking || capture_pending) && !reference_changed;
      measure_second <= measure_first;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_pending)
      difference <= '0;
    else
      difference <= signed'({1'b0, cycles_to_start}) - signed'({1'b0, offset});
    near_first  <= cycles_to_start <= 10'd1;
    measured    <= wrapped;
    near_second <= near_first;
  end

  always_comb begin
    if (difference > HalfFrame)
      wrapped = difference - NominalFrame;
    else if (difference < -HalfFrame)
      wrapped = difference + NominalFrame;
    else
      wrapped = difference;
  end

  // ------------------------------------------------------------------
  // Idle count
  // ------------------------------------------------------------------

  // A fresh measurement in the decision cycle is used at once. One that
  // arrives after its frame start was decided is moved on by that decision.
  function automatic logic signed [10:0] idle_adjust(input logic [1:0] idle);
    case (idle)
      2'd1:    idle_adjust = -11'sd4;
      2'd3:    idle_adjust = 11'sd4;
      default: idle_adjust = 11'sd0;
    endcase
  endfunction

  assign base           = measure_second ? measured : lateness;
  assign adjust_current = idle_adjust(idle_bits);
  assign adjust_next    = idle_adjust(idle_next);

  always_comb begin
    if (!tracking)
      idle_next = 2'd2;
    else if (base > HalfBit)
      idle_next = 2'd1;
    else if (base < -HalfBit)
      idle_next = 2'd3;
    else
      idle_next = 2'd2;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lateness  <= '0;
      idle_bits <= 2'd2;
    end
    else if (cycles_to_start == 10'd0) begin
      lateness  <= base + adjust_next;
      idle_bits <= idle_next;
    end
    else if (measure_second && near_second) begin
      lateness <= measured + adjust_current;
    end
    else if (measure_second) begin
      lateness <= measured;
    end
  end

  // ------------------------------------------------------------------
  // Frame counters
  // ------------------------------------------------------------------

  assign length_minus_one = FrameBase + {6'b0, idle_next, 2'b0};

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_to_start <= ResetCount;
      position        <= ResetPosition;
      frame_start     <= 1'b0;
      reads_done      <= 1'b1;
    end
    else begin
      if (cycles_to_start == 10'd0)
        cycles_to_start <= length_minus_one;
      else
        cycles_to_start <= cycles_to_start - 10'd1;

      if (cycles_to_start == 10'd1)
        position <= '0;
      else
        position <= position + 10'd1;

      frame_start <= cycles_to_start == 10'd1;

      if (cycles_to_start == 10'd1)
        reads_done <= 1'b0;
      else if (position == LastStoreRead)
        reads_done <= 1'b1;
    end
  end

  // Sequence bit, one PRBS7 step per frame
  always_ff @(posedge clk) begin
    if (reset)
      sequence_history <= '1;
    else if (cycles_to_start == 10'd0)
      sequence_history <= {sequence_history[5:0], sequence_history[5] ^ sequence_history[6]};
  end

  // ------------------------------------------------------------------
  // Slot reads and bit codes
  // ------------------------------------------------------------------

  // Codes leave one cycle before lane 0's serializer registers them, and
  // two before its output register loads the bit. Bit b of the frame is
  // coded at position 4b - 3, so header bit 7 of the next frame is coded
  // three cycles before its frame start.
  assign bit_quad = position[9:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_read <= 1'b0;
      tx_load   <= 1'b0;
    end
    else begin
      slot_read <= position[1:0] == 2'd1 && position >= FirstSlotRead && position <= LastSlotRead;
      tx_load   <= position[1:0] == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    slot_number <= 7'(bit_quad - 8'd6);

    if (cycles_to_start == 10'd3) begin
      tx_slot  <= 1'b0;
      tx_value <= 1'b1;
      tx_type  <= 1'b0;
    end
    else begin
      tx_slot  <= bit_quad >= 8'd7 && bit_quad <= 8'd134;
      tx_type  <= bit_quad == 8'd4;
      case (bit_quad)
        8'd1,
        8'd2,
        8'd3:    tx_value <= 1'b1;
        8'd6:    tx_value <= sequence_history[0];
        default: tx_value <= 1'b0;
      endcase
    end
  end

endmodule
