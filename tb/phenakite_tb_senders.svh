// ------------------------------------------------------------------
// phenakite_tb_senders.svh      Input lane sender models
// ------------------------------------------------------------------

  // ------------------------------------------------------------------
  // Bit timing
  // ------------------------------------------------------------------
  // Times are kept in attoseconds so that a rate offset stays exact over
  // thousands of bits, and are rounded to picoseconds only when driven.

  function automatic longint bit_period_as(int ppm);
    longint nominal;
    nominal = 4 * period_as;
    return (nominal * 1_000_000 + (1_000_000 + ppm) / 2) / (1_000_000 + ppm);
  endfunction

  function automatic longint bit_time_as(int lane, longint index);
    return s_origin_as[lane] + index * s_bit_as[lane] + s_shift_as[lane];
  endfunction

  function automatic longint as_to_ps(longint value);
    return (value + 500_000) / 1_000_000;
  endfunction

  function automatic longint frame_target_as(int lane, int number);
    return s_origin_as[lane] + longint'(number) * frame_as + s_shift_as[lane];
  endfunction

  task automatic drive_bit(int lane, longint index, bit value);
    longint due;
    int jitter;
    due = as_to_ps(bit_time_as(lane, index));
    if (s_jitter_ps[lane] > 0) begin
      jitter = int'($urandom_range(2 * s_jitter_ps[lane])) - s_jitter_ps[lane];
      due = due + jitter;
    end
    if (due > now_ps()) #(due - now_ps());
    rx_data[lane] = value;
    s_bits_sent[lane] = s_bits_sent[lane] + 1;
  endtask

  // ------------------------------------------------------------------
  // Slot contents
  // ------------------------------------------------------------------

  function automatic logic [127:0] pattern_slots(int lane, int number);
    logic [127:0] slots;
    case (s_pattern[lane])
      PATTERN_ALTERNATE: slots = {64{2'b10}};
      PATTERN_STATIC:    slots = s_static[lane];
      PATTERN_TOGGLE:    slots = number[0] ? s_static[lane] ^ s_toggle[lane] : s_static[lane];
      PATTERN_FLAT: begin
        slots = random_slots(data_seed, lane, number);
        slots = {128{slots[0]}};
      end
      PATTERN_RUNS:      slots = run_slots(data_seed, lane, number);
      default:           slots = random_slots(data_seed, lane, number);
    endcase
    return slots;
  endfunction

  // A 0, the sync field, a type and a sequence bit placed in the slots.
  // The slot two ahead of it ends the look-alike's idle run at the next
  // frame: a 1 there fails it at its second header, a 0 at its sequence.
  function automatic logic [127:0] with_lookalike(logic [127:0] slots, int slot, bit [1:0] kind, bit sequence_bit, bit short_idle);
    logic [9:0] pattern;
    logic [5:0] window;
    pattern = {short_idle, 1'b0, SYNC, kind, sequence_bit};
    for (int i = 0; i < 10; i++) slots[127 - (slot - 2 + i)] = pattern[9 - i];

    // Other sync patterns in the random slots are broken up
    for (int start = 1; start + 4 < SLOTS; start++) begin
      if (start == slot) continue;
      window = slots[127 - (start - 1) -: 6];
      if (window != {1'b0, SYNC}) continue;
      if (start + 4 < slot - 2 || start + 4 > slot + 7) slots[127 - (start + 4)] = 1'b0;
      else slots[127 - (start - 1)] = 1'b1;
    end
    return slots;
  endfunction

  function automatic logic [127:0] stored_slots(int lane, int number);
    int entry;
    entry = ((number % HISTORY) + HISTORY) % HISTORY;
    if (h_number[lane][entry] != number) return '0;
    return h_slots[lane][entry];
  endfunction

  // ------------------------------------------------------------------
  // Sender process of one lane
  // ------------------------------------------------------------------

  task automatic sender_loop(int lane);
    longint       index;
    int           number;
    int           entry;
    int           idle;
    int           packet;
    int           kind;
    bit   [1:0]   frame_type;
    bit           sequence_bit;
    logic [7:0]   header;
    logic [127:0] slots;
    longint       best;
    longint       error;
    longint       target;

    while (!s_start[lane]) @(negedge core_clk);
    index = -2;
    drive_bit(lane, index, 1'b0);
    index++;
    drive_bit(lane, index, 1'b0);
    index++;

    forever begin
      number = s_frame[lane];

      // Frame contents
      kind = FRAME_DATA;
      frame_type = TYPE_DATA;
      packet = -1;
      if (s_dead[lane]) begin
        kind  = FRAME_DEAD;
        slots = '0;
      end else if (lane == 0 && lane0_gap) begin
        lane0_gap = 1'b0;
        slots = pattern_slots(lane, number);
      end else if (lane == 0 && lane0_queue.size() > 0) begin
        packet     = lane0_queue.pop_front();
        kind       = FRAME_CONFIG;
        frame_type = TYPE_CONFIG;
        slots      = packet_mem[packet];
        lane0_busy = 1'b1;
        if (int'(meta_mem[packet][15:12]) == KIND_STATUS) lane0_gap = 1'b1;
      end else begin
        slots = pattern_slots(lane, number);
      end

      sequence_bit = prbs_bit(s_prbs[lane]);
      s_prbs[lane] = prbs_step(s_prbs[lane], sequence_bit);
      header = {SYNC, frame_type, sequence_bit};
      if (kind == FRAME_DATA && s_error_left[lane] > 0) begin
        case (s_error_code[lane])
          ERROR_SYNC:        header[6] = 1'b1;
          ERROR_RESERVED:    header[2:1] = TYPE_RESERVED;
          default:           header[2:1] = TYPE_STATUS;
        endcase
        kind = FRAME_ERROR;
        s_error_left[lane] = s_error_left[lane] - 1;
        note_header_error(lane, as_to_ps(bit_time_as(lane, index)));
      end

      // History, with the contents the chip must store
      entry = number % HISTORY;
      h_number[lane][entry]   = number;
      h_kind[lane][entry]     = kind;
      h_start_ps[lane][entry] = as_to_ps(bit_time_as(lane, index));
      h_end_ps[lane][entry]   = as_to_ps(bit_time_as(lane, index + HEADER_BITS + SLOTS));
      if (kind == FRAME_CONFIG) h_slots[lane][entry] = stored_slots(lane, number - 1);
      else h_slots[lane][entry] = slots;
      s_next_end_ps[lane] = h_end_ps[lane][entry];

      // Header and slots
      for (int i = 7; i >= 0; i--) begin
        drive_bit(lane, index, s_dead[lane] ? 1'b0 : header[i]);
        index++;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        drive_bit(lane, index, s_dead[lane] ? 1'b0 : slots[127 - slot]);
        index++;
      end
      s_frame[lane] = number + 1;

      // First idle bit, at the end of the last slot
      drive_bit(lane, index, 1'b0);
      index++;
      if (packet >= 0) begin
        packet_received(packet, number, now_ps());
        lane0_busy = 1'b0;
      end

      // Phase moves while the line is idle
      if (s_dead[lane] && s_revive[lane]) begin
        s_revive[lane]   = 1'b0;
        s_dead[lane]     = 1'b0;
        s_shift_as[lane] = s_shift_as[lane] + s_revive_as[lane];
        lane_revived(lane);
      end else if (!s_dead[lane] && s_kill[lane]) begin
        s_kill[lane] = 1'b0;
        s_dead[lane] = 1'b1;
        lane_killed(lane);
      end
      if (s_sweep_frames[lane] > 0) begin
        s_shift_as[lane] = s_shift_as[lane] + longint'(s_sweep_cycles[lane]) * period_as;
        s_sweep_frames[lane] = s_sweep_frames[lane] - 1;
      end

      // Rest of the idle run: held to the system frame period, or fixed
      if (s_idle_mode[lane] != 0) begin
        idle = s_idle_mode[lane];
      end else begin
        target = frame_target_as(lane, number + 1);
        idle = 2;
        best = -1;
        for (int run = 1; run <= 3; run++) begin
          error = bit_time_as(lane, index - 1 + run) - target;
          if (error < 0) error = -error;
          if (best < 0 || error < best) begin
            best = error;
            idle = run;
          end
        end
      end
      for (int i = 1; i < idle; i++) begin
        drive_bit(lane, index, 1'b0);
        index++;
      end
    end
  endtask

  // ------------------------------------------------------------------
  // Sender control
  // ------------------------------------------------------------------

  task automatic start_lane(int lane, int pattern, int ppm, longint origin_ps, int jitter_ps, int idle_mode);
    s_pattern[lane]   = pattern;
    s_bit_as[lane]    = bit_period_as(ppm);
    s_origin_as[lane] = origin_ps * 1_000_000;
    s_shift_as[lane]  = 0;
    s_jitter_ps[lane] = jitter_ps;
    s_idle_mode[lane] = idle_mode;
    s_prbs[lane]      = 7'(((lane * 37 + 11) % 127) + 1);
    s_live[lane]      = 1'b1;
    a_sync_ps[lane]   = reset_asserted ? -1 : (origin_ps > reset_end_ps ? origin_ps : reset_end_ps);
    a_lost_ps[lane]   = -1;
    l_learn_after_ps[lane] = origin_ps;
    l_state[lane]     = LANE_UNKNOWN;
    s_start[lane]     = 1'b1;
  endtask

  // Origin that puts a frame's last slot a given number of cycles before
  // an output frame start, at least one frame from now
  function automatic longint origin_for_slack(int lane, int ppm, longint output_start_ps, int slack_cycles, int frames_ahead);
    longint bit_ps;
    longint origin;
    bit_ps = as_to_ps(bit_period_as(ppm));
    origin = output_start_ps - longint'(slack_cycles) * period_ps - (HEADER_BITS + SLOTS) * bit_ps;
    while (origin < now_ps() + 4 * bit_ps) origin = origin + frame_ps;
    return origin + longint'(frames_ahead) * frame_ps;
  endfunction

  // Shift that moves a live lane's frame ends to a given slack before
  // the output frames, applied when it revives
  function automatic longint revive_shift_as(int lane, longint output_start_ps, int slack_cycles);
    longint wanted;
    longint delta;
    wanted = output_start_ps - longint'(slack_cycles) * period_ps;
    delta  = (wanted - s_next_end_ps[lane]) % frame_ps;
    if (delta < 0) delta = delta + frame_ps;
    return delta * 1_000_000;
  endfunction

  task automatic kill_lane(int lane);
    s_kill[lane] = 1'b1;
  endtask

  task automatic revive_lane(int lane, longint shift_as);
    s_revive_as[lane] = shift_as;
    s_revive[lane]    = 1'b1;
  endtask

  task automatic sweep_lane(int lane, int cycles_per_frame, int frames);
    s_sweep_cycles[lane] = cycles_per_frame;
    s_sweep_frames[lane] = frames;
    while (s_sweep_frames[lane] != 0) @(negedge core_clk);
  endtask

  // A lost lane that was aligned counts three header errors before it
  // drops out of alignment
  task automatic lane_killed(int lane);
    int state;
    state = expected_aligned(lane, now_ps());
    if (state != NO) begin
      for (int i = 0; i < 3; i++) begin
        event_ps.push_back(now_ps() + i * frame_ps + frame_ps / 4);
        event_lane.push_back(lane);
        event_slip.push_back(1'b0);
        event_unsure.push_back(state == UNSURE);
      end
    end
    a_lost_ps[lane] = now_ps();
    a_sync_ps[lane] = -1;
  endtask

  task automatic lane_revived(int lane);
    longint first_ps;
    first_ps = as_to_ps(frame_target_as(lane, s_frame[lane]));
    a_sync_ps[lane]        = first_ps - frame_ps / 2;
    l_state[lane]          = LANE_UNKNOWN;
    l_learn_after_ps[lane] = first_ps - frame_ps / 2;
  endtask
