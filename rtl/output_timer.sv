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
  output logic [23:0] lane_frame_start,
  output logic        reads_done,
  output logic [9:0]  cycles_to_start,
  output logic [4:0]  reference_lane,
  output logic        reference_present,
  output logic [23:0] lane_aligned,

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
  // header bit 7 on output lane 0. A slot read issued at position 24 + 4s
  // passes this register and the map port's copy, and reaches the frame
  // store in cycles 29 + 4s to 32 + 4s.
  localparam logic [9:0] ResetCount       = 10'd8;
  localparam logic [9:0] ResetPosition    = 10'd544;
  localparam logic [9:0] FirstSlotRead    = 10'd24;
  localparam logic [9:0] LastSlotRead     = 10'd532;
  localparam logic [9:0] LastStoreRead    = 10'd540;
  localparam logic [9:0] DecisionPosition = 10'd505;
  localparam logic [9:0] NominalCount     = 10'd551;

  localparam logic signed [10:0] HalfBit      = 11'sd2;
  localparam logic signed [10:0] NominalFrame = 11'sd552;
  localparam logic signed [10:0] HalfFrame    = 11'sd276;

  logic [9:0]  position;
  logic [6:0]  sequence_history;
  logic [7:0]  bit_quad;

  // ------------------------------------------------------------------
  // Lane state registers
  // ------------------------------------------------------------------

  // The lane flags come from the whole width of the core, so they are
  // registered here and everything that follows them runs one cycle behind
  // the lanes. The decision position is one cycle later to match, which
  // leaves every frame start and idle decision where it was.
  logic [23:0] lane_header_start;
  logic [4:0]  preferred_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_aligned      <= '0;
      lane_header_start <= '0;
      preferred_lane    <= '0;
    end
    else begin
      lane_aligned      <= aligned;
      lane_header_start <= header_start;
      preferred_lane    <= ref_lane;
    end
  end

  // ------------------------------------------------------------------
  // Reference lane
  // ------------------------------------------------------------------

  logic [31:0]     aligned_wide;
  logic [31:0]     header_start_wide;
  logic [5:0]      quad_any;
  logic [5:0][1:0] quad_lowest;
  logic [4:0]      lowest_aligned;
  logic [4:0]      reference_next;
  logic [4:0]      tracked_lane;
  logic            tracked_present;
  logic            any_aligned;
  logic            reference_changed;
  logic            reference_pulse;

  assign aligned_wide      = {8'b0, lane_aligned};
  assign header_start_wide = {8'b0, lane_header_start};
  assign any_aligned       = |lane_aligned;

  // Lowest aligned lane, by groups of four lanes
  for (genvar q = 0; q < 6; q++) begin : quad
    assign quad_any[q] = |lane_aligned[4*q +: 4];

    always_comb begin
      if (lane_aligned[4*q])
        quad_lowest[q] = 2'd0;
      else if (lane_aligned[4*q + 1])
        quad_lowest[q] = 2'd1;
      else if (lane_aligned[4*q + 2])
        quad_lowest[q] = 2'd2;
      else
        quad_lowest[q] = 2'd3;
    end
  end

  always_comb begin
    lowest_aligned = '0;
    for (int q = 5; q >= 0; q--) begin
      if (quad_any[q])
        lowest_aligned = {3'(q), quad_lowest[q]};
    end
  end

  assign reference_next = aligned_wide[preferred_lane] ? preferred_lane : lowest_aligned;

  // The status page takes the reference as the lanes show it now
  assign reference_lane    = reference_next;
  assign reference_present = any_aligned;

  // ------------------------------------------------------------------
  // Followed lane
  // ------------------------------------------------------------------

  // A lane takes its kept distance only while the timer follows a settled
  // lane, so it is never measured against output frames that carry the
  // drift of a lane that has just aligned again. The timer follows the
  // reference once it has a kept distance, and the lowest-numbered settled
  // lane until then. Before any aligned lane is settled every lane takes its
  // distance at once and the timer follows the reference. The lanes flag
  // only header starts that their senders timed (frame aligner), so a
  // followed lane whose sender stops gives no header until it leaves the
  // aligned state, and one whose header fails gives none until a header
  // passes again. The output frames then keep their length, and move at
  // most by the one failed header that was measured before its error
  // showed.
  logic [23:0] kept_valid;
  logic [23:0] kept_young;
  logic [23:0] kept_settled;
  logic [23:0] settled_aligned;
  logic [23:0] eligible;
  logic [31:0] eligible_wide;
  logic [31:0] settled_wide;
  logic [4:0]  lowest_settled;
  logic [4:0]  follow_lane;
  logic        any_settled;
  logic        reference_eligible;
  logic        followed_settled;

  assign settled_aligned = kept_settled & lane_aligned;
  assign eligible        = lane_aligned & kept_valid;
  assign any_settled     = |settled_aligned;
  assign eligible_wide   = {8'b0, eligible};
  assign settled_wide    = {8'b0, settled_aligned};

  always_comb begin
    lowest_settled = '0;
    for (int lane = 23; lane >= 0; lane--) begin
      if (settled_aligned[lane])
        lowest_settled = 5'(lane);
    end
  end

  always_comb begin
    if (aligned_wide[preferred_lane])
      reference_eligible = eligible_wide[preferred_lane];
    else
      reference_eligible = eligible_wide[lowest_aligned];
  end

  always_ff @(posedge clk) begin
    if (reset)
      follow_lane <= '0;
    else if (!any_settled || reference_eligible)
      follow_lane <= reference_next;
    else
      follow_lane <= lowest_settled;
  end

  assign reference_changed = any_aligned && (!tracked_present || follow_lane != tracked_lane);

  always_ff @(posedge clk) begin
    if (reset) begin
      tracked_lane    <= '0;
      tracked_present <= 1'b0;
      reference_pulse <= 1'b0;
    end
    else begin
      tracked_lane    <= follow_lane;
      tracked_present <= any_aligned;
      reference_pulse <= tracked_present && header_start_wide[tracked_lane] && !reference_changed;
    end
  end

  // The output frames need up to six frames to reach a new offset, so a
  // settled lane serves as the base of other lanes' distances from the
  // seventh output frame after it was taken.
  logic [2:0] follow_frames;
  logic       capture_pending;

  always_ff @(posedge clk) begin
    if (reset || reference_changed || capture_pending)
      follow_frames <= '0;
    else if (cycles_to_start == 10'd0 && follow_frames != 3'd7)
      follow_frames <= follow_frames + 3'd1;
  end

  assign followed_settled = tracked_present && settled_wide[tracked_lane] && follow_frames == 3'd7;

  // Settling epochs of 32 output frames
  logic [4:0] epoch_count;
  logic       epoch_tick;

  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_count <= '0;
      epoch_tick  <= 1'b0;
    end
    else begin
      epoch_tick <= cycles_to_start == 10'd0 && epoch_count == 5'd31;
      if (cycles_to_start == 10'd0)
        epoch_count <= epoch_count + 5'd1;
    end
  end

  // ------------------------------------------------------------------
  // Lane distances
  // ------------------------------------------------------------------

  // An aligned lane keeps its distance to the output frames, modulo 24
  // cycles, from its first flagged header while the timer follows a
  // settled lane that it has followed for seven output frames, or while no
  // aligned lane is settled (see Followed lane). One averager then replaces
  // each lane's value, a lane at a time, by its mean over 64 of its frames,
  // which cancels the wander of its idle pattern. A newly followed lane's
  // offset is its kept distance, taken within 12 cycles of the distance it
  // shows, so a change of followed lane returns the output frames to the
  // phase the lanes were measured against instead of adding the new lane's
  // wander to it. A followed lane with no kept distance is taken at its
  // present distance. 552 is a multiple of 24, so the residues hold across
  // the frame wrap. Each distance is read one cycle after the lane's header
  // flag, as the followed lane's is, from a residue counter that runs beside
  // cycles_to_start.
  localparam int MeanFrames = 64;

  logic [9:0]         offset;
  logic               shorten;
  logic               lengthen;
  logic [4:0]         residue;
  logic [23:0]        header_late;
  logic [23:0]        kept_refined;
  logic [23:0][4:0]   kept_residue;
  logic               adjust_pending;
  logic [4:0]         capture_gap;
  logic signed [10:0] adjusted;

  function automatic logic [4:0] residue_24(input logic [9:0] value);
    logic [2:0] even;
    logic [2:0] odd;
    logic [1:0] thirds;
    even = 3'(value[3]) + 3'(value[5]) + 3'(value[7]) + 3'(value[9]);
    odd  = 3'(value[4]) + 3'(value[6]) + 3'(value[8]);
    case (4'(even) - 4'(odd))
      4'd0, 4'd3, 4'hd: thirds = 2'd0;
      4'd1, 4'd4, 4'he: thirds = 2'd1;
      default:          thirds = 2'd2;
    endcase
    residue_24 = {thirds, value[2:0]};
  endfunction

  function automatic logic [4:0] residue_step(input logic [4:0] value, input logic signed [3:0] step);
    logic signed [6:0] sum;
    sum = signed'({2'b0, value}) + 7'(step);
    if (sum < 7'sd0)
      residue_step = 5'(sum + 7'sd24);
    else if (sum >= 7'sd24)
      residue_step = 5'(sum - 7'sd24);
    else
      residue_step = 5'(sum);
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      residue     <= 5'(ResetCount);
      header_late <= '0;
    end
    else begin
      if (cycles_to_start == 10'd0)
        residue <= residue_24(NominalCount);
      else if (position == DecisionPosition && shorten)
        residue <= residue_step(residue, -4'sd5);
      else if (position == DecisionPosition && lengthen)
        residue <= residue_step(residue, 4'sd3);
      else
        residue <= residue_step(residue, -4'sd1);
      header_late <= lane_header_start;
    end
  end

  // The present distance is captured first and moved to the kept one in
  // the next cycle, before the reference's next header is measured.
  always_ff @(posedge clk) begin
    if (reset)
      adjust_pending <= 1'b0;
    else
      adjust_pending <= reference_pulse && capture_pending && kept_valid[tracked_lane];
    if (residue >= kept_residue[tracked_lane])
      capture_gap <= residue - kept_residue[tracked_lane];
    else
      capture_gap <= residue + 5'd24 - kept_residue[tracked_lane];
  end

  always_comb begin
    adjusted = signed'({1'b0, offset}) - ((capture_gap >= 5'd12) ? 11'(capture_gap) - 11'sd24 : 11'(capture_gap));
    if (adjusted < 11'sd0)
      adjusted = adjusted + NominalFrame;
    else if (adjusted >= NominalFrame)
      adjusted = adjusted - NominalFrame;
  end

  // Averager, one lane at a time
  logic [4:0]         average_lane;
  logic               average_busy;
  logic               average_pulse;
  logic [5:0]         average_count;
  logic [9:0]         average_first;
  logic signed [15:0] average_sum;
  logic signed [10:0] average_step;
  logic               average_done;
  logic               mean_ready;
  logic signed [10:0] mean_wide;
  logic [9:0]         mean_distance;
  logic               refine_ready;
  logic [4:0]         refine_lane;
  logic [4:0]         mean_lane;
  logic               fresh_capture;

  // A change of the followed lane can move the output frames, so the lane
  // being averaged starts again when the new lane is captured.
  assign fresh_capture = reference_pulse && capture_pending;

  always_comb begin
    average_step = signed'({1'b0, cycles_to_start}) - signed'({1'b0, average_first});
    if (average_step > HalfFrame)
      average_step = average_step - NominalFrame;
    else if (average_step < -HalfFrame)
      average_step = average_step + NominalFrame;
  end

  assign average_done = average_pulse && average_count == 6'(MeanFrames - 1);

  always_ff @(posedge clk) begin
    if (reset || !any_aligned) begin
      average_lane  <= '0;
      average_busy  <= 1'b0;
      average_pulse <= 1'b0;
      average_count <= '0;
    end
    else if (!average_busy) begin
      average_busy  <= kept_valid[average_lane] && !kept_refined[average_lane];
      average_pulse <= 1'b0;
      average_count <= '0;
      if (!(kept_valid[average_lane] && !kept_refined[average_lane]))
        average_lane <= (average_lane == 5'd23) ? 5'd0 : average_lane + 5'd1;
    end
    else if (!lane_aligned[average_lane] || fresh_capture || average_done) begin
      average_busy  <= 1'b0;
      average_pulse <= 1'b0;
      if (average_done)
        average_lane <= (average_lane == 5'd23) ? 5'd0 : average_lane + 5'd1;
    end
    else begin
      average_pulse <= lane_header_start[average_lane];
      if (average_pulse)
        average_count <= average_count + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (average_pulse && average_count == 6'd0) begin
      average_first <= cycles_to_start;
      average_sum   <= '0;
    end
    else if (average_pulse) begin
      average_sum <= average_sum + 16'(average_step);
    end
  end

  // Mean of the finished sum, then its residue
  always_comb begin
    mean_wide = signed'({1'b0, average_first}) + 11'((average_sum + 16'sd32) >>> 6);
    if (mean_wide < 11'sd0)
      mean_wide = mean_wide + NominalFrame;
    else if (mean_wide >= NominalFrame)
      mean_wide = mean_wide - NominalFrame;
  end

  always_ff @(posedge clk) begin
    if (reset || !any_aligned) begin
      mean_ready   <= 1'b0;
      refine_ready <= 1'b0;
    end
    else begin
      mean_ready   <= average_done && lane_aligned[average_lane] && !fresh_capture;
      refine_ready <= mean_ready && !fresh_capture;
    end
    if (average_done)
      mean_lane <= average_lane;
    if (mean_ready) begin
      mean_distance <= 10'(mean_wide);
      refine_lane   <= mean_lane;
    end
  end

  for (genvar c = 0; c < 24; c++) begin : kept
    always_ff @(posedge clk) begin
      if (reset || !lane_aligned[c]) begin
        kept_valid[c]   <= 1'b0;
        kept_refined[c] <= 1'b0;
        kept_young[c]   <= 1'b0;
        kept_settled[c] <= 1'b0;
      end
      else begin
        if (header_late[c] && !kept_valid[c] && (followed_settled || !any_settled)) begin
          kept_valid[c]   <= 1'b1;
          kept_residue[c] <= residue;
        end
        else if (refine_ready && refine_lane == 5'(c) && kept_valid[c]) begin
          kept_refined[c] <= 1'b1;
          kept_residue[c] <= residue_24(mean_distance);
        end

        if (epoch_tick) begin
          kept_young[c]   <= kept_valid[c];
          kept_settled[c] <= kept_settled[c] || kept_young[c];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Offset capture and measurement
  // ------------------------------------------------------------------

  // A measurement is the distance from the reference's header to the
  // timer's next frame start, less the held offset, wrapped into half a
  // nominal frame either side. It predicts the lateness of that frame start
  // under the frame length counted at the time, and of every later one
  // while the nominal length is kept.
  logic                tracking;
  logic                measure_first;
  logic                measure_second;
  logic                near_first;
  logic                near_second;
  logic signed [10:0]  difference;
  logic signed [10:0]  wrapped;
  logic signed [10:0]  measured;
  logic signed [10:0]  lateness;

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
    else if (adjust_pending)
      offset <= 10'(adjusted);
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

  // A measurement taken in the decision cycle or the one before it counted
  // the frame length before the decision, so the decision is added later.
  always_ff @(posedge clk) begin
    if (capture_pending)
      difference <= '0;
    else
      difference <= signed'({1'b0, cycles_to_start}) - signed'({1'b0, offset});
    near_first  <= position == DecisionPosition - 10'd1 || position == DecisionPosition;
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

  // Every frame is counted with two idle bits and may be moved by one idle
  // bit at the decision position. cycles_to_start is 47 there and above 40
  // afterwards, so no lane's comparison with its 40-cycle margin changes.
  // A reference header that leads the frame start by about 50 cycles or
  // more is measured before the decision, which then sets that start
  // exactly. For a later header the decision works from the frame before,
  // and the last correction gives the drift direction, so the edge of the
  // band on that side is corrected before it is crossed. Until the first
  // correction after a capture both edges are corrected.
  logic signed [10:0] base;
  logic signed [10:0] adjust;
  logic signed [10:0] adjust_made;
  logic               drift_late;
  logic               drift_known;

  assign base     = measure_second ? measured : lateness;
  assign shorten  = tracking && (base > HalfBit || (base == HalfBit && (drift_late || !drift_known)));
  assign lengthen = tracking && (base < -HalfBit || (base == -HalfBit && !(drift_late && drift_known)));

  always_comb begin
    if (shorten)
      adjust = -11'sd4;
    else if (lengthen)
      adjust = 11'sd4;
    else
      adjust = 11'sd0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lateness    <= '0;
      adjust_made <= '0;
      drift_late  <= 1'b0;
      drift_known <= 1'b0;
    end
    else if (capture_pending) begin
      lateness    <= '0;
      drift_known <= 1'b0;
    end
    else if (position == DecisionPosition) begin
      lateness    <= base + adjust;
      adjust_made <= adjust;
      if (shorten || lengthen)
        drift_known <= 1'b1;
      if (shorten)
        drift_late <= 1'b1;
      else if (lengthen)
        drift_late <= 1'b0;
    end
    else if (measure_second && near_second) begin
      lateness <= measured + adjust_made;
    end
    else if (measure_second) begin
      lateness <= measured;
    end
  end

  // ------------------------------------------------------------------
  // Frame counters
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_to_start <= ResetCount;
      position        <= ResetPosition;
      reads_done      <= 1'b1;
    end
    else begin
      if (cycles_to_start == 10'd0)
        cycles_to_start <= NominalCount;
      else if (position == DecisionPosition && shorten)
        cycles_to_start <= cycles_to_start - 10'd5;
      else if (position == DecisionPosition && lengthen)
        cycles_to_start <= cycles_to_start + 10'd3;
      else
        cycles_to_start <= cycles_to_start - 10'd1;

      if (cycles_to_start == 10'd1)
        position <= '0;
      else
        position <= position + 10'd1;

      if (cycles_to_start == 10'd1)
        reads_done <= 1'b0;
      else if (position == LastStoreRead)
        reads_done <= 1'b1;
    end
  end

  // Frame start, with one copy for each lane, so that each copy is placed
  // beside the hand-off logic that it drives. A copy per eight lanes left
  // 2 mm of wire and a fanout of over 50 on a path with 6 ns of logic. The
  // keep attribute stops synthesis from merging the registers.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset)
      frame_start <= 1'b0;
    else
      frame_start <= cycles_to_start == 10'd1;
  end

  for (genvar c = 0; c < 24; c++) begin : lane_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (reset)
        lane_frame_start[c] <= 1'b0;
      else
        lane_frame_start[c] <= cycles_to_start == 10'd1;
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

  // Bit b of the frame is coded at position 4b - 3 and, after this code
  // register and the serializer's, shows on lane 0 from position 4b. Header
  // bit 7 of the next frame is therefore coded three cycles before its
  // frame start.
  assign bit_quad = position[9:2];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_read <= 1'b0;
      tx_load   <= 1'b0;
    end
    else begin
      slot_read <= position[1:0] == 2'd0 && position >= FirstSlotRead && position <= LastSlotRead;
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
