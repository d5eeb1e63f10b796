// ------------------------------------------------------------------
// phenakite_tb_receivers.svh      Output lane receivers and frame capture
// ------------------------------------------------------------------

  localparam int PARSE_SEEK   = 0;
  localparam int PARSE_HEADER = 1;
  localparam int PARSE_SLOTS  = 2;
  localparam int PARSE_IDLE   = 3;

  // ------------------------------------------------------------------
  // Sample of every output at each falling edge of the chip clock
  // ------------------------------------------------------------------
  // The sample taken after rising edge n shows what that edge launched.

  task automatic receive_sample();
    logic [23:0] sample;
    longint      position;
    sample = tx_data;

    // Scan data while shifting, on netlists
    if (scan_shifting) return;

    // Reset windows
    if (reset_fall_cycle < 0) return;
    // A reset pulse shorter than the reset tree leaves the outputs running
    // until its fall reaches them, three edges on.
    if (reset_asserted) begin
      if (cycle >= reset_fall_cycle + 4 && sample !== '0)
        fail($sformatf("outputs %h at cycle %0d, %0d cycles after rst_n fell", sample, cycle, cycle - reset_fall_cycle));
      return;
    end
    if (cycle <= reset_rise_cycle + 3) begin
      if (cycle >= reset_fall_cycle + 4 && sample !== '0)
        fail($sformatf("outputs %h at cycle %0d, %0d cycles after rst_n rose, while still in reset", sample, cycle, cycle - reset_rise_cycle));
      return;
    end
    if ($isunknown(sample)) begin
      fail($sformatf("unknown output %h at cycle %0d", sample, cycle));
      return;
    end

    if (bist_watch) begin
      bist_sample(sample);
      return;
    end
    if (!rx_enable) return;

    // Bit phase from the first header of lane 0
    if (!rx_phase_known) begin
      if (!sample[0]) begin
        if (sample != '0) fail($sformatf("outputs %h before the first header of lane 0", sample));
        return;
      end
      rx_phase_known = 1'b1;
      rx_phase_cycle = cycle;

      // Edge 1 is the first that samples rst_n high
      if (cycle - reset_rise_cycle != FIRST_HEADER_EDGE)
        fail($sformatf("header bit 7 of the first output frame reaches tx_data[0] at edge %0d after rst_n is first sampled high, expected at edge %0d",
                       cycle - reset_rise_cycle, FIRST_HEADER_EDGE));
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (cycle < rx_phase_cycle + lane % 4) begin
        if (sample[lane]) fail($sformatf("output lane %0d rose %0d cycles before its place in the group", lane, rx_phase_cycle + lane % 4 - cycle));
        continue;
      end
      position = (cycle - rx_phase_cycle - lane % 4) % 4;
      if (position == 0) begin
        p_bit[lane]       = sample[lane];
        p_bit_ps[lane]    = posedge_ps;
        p_bit_cycle[lane] = cycle;
      end else if (sample[lane] !== p_bit[lane]) begin
        fail($sformatf("output lane %0d changed %0d cycles into a bit, at cycle %0d", lane, position, cycle));
        p_bit[lane] = sample[lane];
      end
      if (position == 3) parse_bit(lane, p_bit[lane]);
    end
  endtask

  // ------------------------------------------------------------------
  // Frame parser of one output lane
  // ------------------------------------------------------------------

  task automatic parse_bit(int lane, logic value);
    case (p_state[lane])
      PARSE_SEEK: begin
        if (value) start_header(lane);
      end
      PARSE_HEADER: begin
        p_header[lane] = {p_header[lane][6:0], value};
        p_count[lane]  = p_count[lane] + 1;
        if (p_count[lane] == HEADER_BITS) begin
          check_header(lane);
          p_state[lane] = PARSE_SLOTS;
          p_count[lane] = 0;
        end
      end
      PARSE_SLOTS: begin
        p_slots[lane][127 - p_count[lane]] = value;
        p_count[lane] = p_count[lane] + 1;
        if (p_count[lane] == SLOTS) begin
          slots_done(lane);
          p_state[lane] = PARSE_IDLE;
          p_idle[lane]  = 0;
        end
      end
      default: begin
        if (!value) begin
          p_idle[lane] = p_idle[lane] + 1;
          if (p_idle[lane] > 3) begin
            fail($sformatf("output lane %0d sends an idle run of more than 3 bits after frame %0d", lane, p_frames[lane] - 1));
            p_state[lane] = PARSE_SEEK;
          end
        end else begin
          if (p_idle[lane] == 0)
            fail($sformatf("output lane %0d starts a header with no idle bit after frame %0d", lane, p_frames[lane] - 1));
          idle_done(lane, p_idle[lane]);
          start_header(lane);
        end
      end
    endcase
  endtask

  task automatic start_header(int lane);
    int  frame;
    int  entry;
    longint bits;
    p_state[lane]  = PARSE_HEADER;
    p_header[lane] = 8'h01;
    p_count[lane]  = 1;
    frame = p_frames[lane];
    p_frames[lane] = frame + 1;
    entry = frame % OUT_HISTORY;
    if (lane == 0) begin
      bits = 0;
      for (int source = 0; source < LANES; source++) bits = bits + s_bits_sent[source];
      out_start_ps[entry]    = p_bit_ps[0];
      out_start_cycle[entry] = p_bit_cycle[0];
      out_rx_bits[entry]     = bits;
      out_idle[entry]        = 0;
      out_frames             = frame + 1;
    end else if (p_frames[0] <= frame) begin
      fail($sformatf("output lane %0d starts frame %0d before lane 0 does", lane, frame));
    end else if (p_bit_cycle[lane] != out_start_cycle[entry] + lane % 4) begin
      fail($sformatf("output lane %0d starts frame %0d at cycle %0d, lane 0 at cycle %0d",
                     lane, frame, p_bit_cycle[lane], out_start_cycle[entry]));
    end
  endtask

  task automatic check_header(int lane);
    logic [7:0] header;
    bit         predicted;
    header = p_header[lane];
    o_type[lane] = header[2:1];
    if (header[7:3] != SYNC)
      fail($sformatf("output lane %0d frame %0d has sync field %05b", lane, p_frames[lane] - 1, header[7:3]));
    if (header[2:1] != TYPE_DATA && !(lane == 0 && header[2:1] == TYPE_STATUS))
      fail($sformatf("output lane %0d frame %0d has type %02b", lane, p_frames[lane] - 1, header[2:1]));
    if (p_sequence_count[lane] >= 7) begin
      predicted = prbs_bit(p_sequence[lane]);
      if (p_sequence[lane] == '0)
        fail($sformatf("output lane %0d sends a sequence from the zero state", lane));
      else if (header[0] != predicted)
        fail($sformatf("output lane %0d frame %0d sequence bit %0b, predicted %0b", lane, p_frames[lane] - 1, header[0], predicted));
    end
    p_sequence[lane]       = prbs_step(p_sequence[lane], header[0]);
    p_sequence_count[lane] = p_sequence_count[lane] + 1;
  endtask

  task automatic slots_done(int lane);
    o_slots[lane] = p_slots[lane];
    o_done = o_done + 1;
    if (o_done == LANES) begin
      o_done = 0;
      check_frame(p_frames[0] - 1);
    end
  endtask

  task automatic idle_done(int lane, int idle);
    int frame;
    frame = p_frames[lane] - 1;
    if (lane != 0) return;
    out_idle[frame % OUT_HISTORY] = idle;
    if (no_lane_aligned(out_start_ps[frame % OUT_HISTORY] + frame_ps) && idle != 2)
      fail($sformatf("output frame %0d has %0d idle bits while no lane can be aligned", frame, idle));
  endtask

  task automatic restart_receivers();
    rx_phase_known = 1'b0;
    o_done = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      p_state[lane]          = PARSE_SEEK;
      p_count[lane]          = 0;
      p_frames[lane]         = out_frames;
      p_sequence_count[lane] = 0;
      p_sequence[lane]       = '0;
    end
    out_first_frame = out_frames;
  endtask

  // ------------------------------------------------------------------
  // Memory self-test outputs
  // ------------------------------------------------------------------

  task automatic bist_sample(logic [23:0] sample);
    if (sample[23:2] != '0)
      fail($sformatf("outputs %h during the memory self-test", sample));
    if (sample[1])
      fail($sformatf("memory self-test reports a fault at cycle %0d", cycle));
    if (sample[0] && !bist_done_seen) begin
      bist_done_seen  = 1'b1;
      bist_done_cycle = cycle;
    end else if (!sample[0] && bist_done_seen) begin
      fail($sformatf("memory self-test done fell at cycle %0d", cycle));
    end
    checked_bits = checked_bits + LANES;
  endtask
